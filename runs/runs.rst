Runs
====

One row for each run that decided something; its record is named in the last column. Slack is
setup at SS in the functional mode, with ideal clocks before the clock tree. Area is that of the
cells and macros.

===================  ===========  ==========  =======  ======  ========  =====  ===========  ============================
run                  stage        WNS (ps)    TNS      hold    overflow  DRC    area (um2)   record
===================  ===========  ==========  =======  ======  ========  =====  ===========  ============================
TRK_ENTRIES 24       placed       +65.0       0        -       -         -      34,017       ``first_synthesis.rst``
TRK_ENTRIES 32       placed       +63.3       0        -       0 (trial) -      35,108       ``placed_timing.rst``
TRK_ENTRIES 40       placed       +38.4       0        -       -         -      36,215       ``first_synthesis.rst``
===================  ===========  ==========  =======  ======  ========  =====  ===========  ============================
