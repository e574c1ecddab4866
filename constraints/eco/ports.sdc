source constraints/ports.sdc

# MESH STOP
# The re-budgeted tile takes 160 ps more on both sides of the mesh link. Only the late delays change;
# the early ones stay at 0.
set_input_delay {*}$core_edge -max 560 $mesh_in
set_output_delay {*}$core_edge -max 580 $mesh_out

# TEST PORTS
# The test controller is not re-budgeted, so the scan and test ports keep the 400 and 420 ps that the
# base sets for them. The shift paths behind them were repaired against these figures.
