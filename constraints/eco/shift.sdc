# The shift mode times every pin against the tester, not the link partners, so the re-budgeted mesh
# stop leaves it as in the base revision.
source constraints/shift.sdc
