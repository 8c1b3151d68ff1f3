set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# cells left to layout or barred
# pads would otherwise serve as buffers, and scan flops, latches, delay cells and clock gates are placed only by the RTL or the layout flow
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_thread_count $::env(SYNTH_THREADS)

# sources
set options {}
foreach dir $::env(SYNTH_INCLUDE) {
    lappend options -include $dir
}
if {$::env(DESC_FIFO_DEPTH) ne ""} {
    lappend options -parameter DESC_FIFO_DEPTH=$::env(DESC_FIFO_DEPTH)
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_FILES)
set_flatten_separator /

# registers
# registers keep their names and polarity, and constant or equal ones stay, so that the sign-off rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $::env(SYNTH_SDC)
# dep_clk reaches its pad through the input pad, the inverter and a 30 mA output pad, 4.4 ns after the departure flops'
# clock pins at the slow corner. Synthesis times ideal clocks and would report the departure bus 3.8 ns late without it.
set_clock_latency -source 4.4 [get_clocks dep_clk]
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
foreach clock {core_clk arr_clk spi_sclk} {
    report_checks -path_count 10 -to [all_registers -clock $clock -data_pins] >> $out/paths.txt
}
report_checks -path_count 10 -to [get_pins -hierarchical */u_mem/A_*] >> $out/paths.txt
report_cell_usage -flat > $out/usage.txt
write_netlist $out/$::env(SYNTH_TOP).v

# cell counts
set counts [dict create all 0 logic 0 buffers 0 ties 0 pads 0 macros 0]
set areas [dict create all 0.0 logic 0.0 pads 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
    if {[string match sg13g2_IOPad* $master] || [string match sg13g2_Corner* $master]} {
        set kind pads
    } elseif {[string match RM_IHPSG13_* $master]} {
        set kind macros
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } else {
        set kind logic
    }
    dict incr counts $kind
    if {[dict exists $areas $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
}
set report [open $out/cells.txt w]
puts $report [format "%-28s %8s %14s" kind cells area_um2]
foreach kind {logic buffers ties pads macros all} {
    set area [expr {[dict exists $areas $kind] ? [format %.1f [dict get $areas $kind]] : "-"}]
    puts $report [format "%-28s %8d %14s" $kind [dict get $counts $kind] $area]
}
set standard [expr {[dict get $counts all] - [dict get $counts pads] - [dict get $counts macros]}]
set standard_area [expr {[dict get $areas all] - [dict get $areas pads] - [dict get $areas macros]}]
puts $report [format "%-28s %8d %14.1f" standard_cells $standard $standard_area]
puts $report [format "%-28s %8s" desc_fifo_depth [expr {$::env(DESC_FIFO_DEPTH) eq "" ? "default" : $::env(DESC_FIFO_DEPTH)}]]
close $report
