set block [ord::get_db_block]

# scan_out_gate_1's B on its own chain input in place of test_mode
set gate [$block findInst scan_out_gate_1]
set tail [[$gate findITerm A] getNet]
[$gate findITerm B] disconnect
[$gate findITerm B] connect $tail
