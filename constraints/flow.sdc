# Placement and repair time the functional clocks with scan_en and test_mode left free. The scan
# paths, and the registers behind the clock gates in shift, then get hold repair, which case analysis
# would hide. The mode files fix both inputs for sign-off.
source constraints/clocks.sdc
source constraints/ports.sdc
