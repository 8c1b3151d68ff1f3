yosys -import

set top $::env(MITER_TOP)
set cycles $::env(MITER_CYCLES)
set models [split [string trim $::env(MITER_MODELS)]]

foreach {side folder} [list reference $::env(MITER_REFERENCE) candidate $::env(MITER_CANDIDATE)] {
    set sources [lsort [glob $folder/*.sv]]
    read_slang --top $top --single-unit --ignore-timing --ignore-assertions {*}$models {*}$sources
    hierarchy -top $top
    yosys proc
    memory
    flatten
    opt_clean
    yosys rename $top $side
    design -stash $side
}

design -copy-from reference -as reference reference
design -copy-from candidate -as candidate candidate
miter -equiv -flatten -make_outputs reference candidate miter
hierarchy -top miter

# gated clocks and latches become logic on one global step
clk2fflogic
opt_clean
stat

# clk low on odd steps and high on even ones, so each cycle takes two steps
set steps [expr {2 * $cycles}]
set clock {}
for {set step 1} {$step <= $steps} {incr step} {
    lappend clock -set-at $step in_clk [expr {$step % 2 == 0}]
}

# a free start leaves every register of both sides at its own value
set init {}
if {$::env(MITER_START) eq "zero"} {
    set init -set-init-zero
}

sat -seq $steps {*}$clock {*}$init -prove trigger 0 -show-ports -dump_vcd $::env(MITER_VCD) miter
