# Repair times the functional clocks with scan_en and test_mode left free, as in the base revision.
source constraints/clocks.sdc
source constraints/eco/ports.sdc
