Runs
====

One row for each run that decided something; its record is named in the last column. Slack is
setup at SS in the functional mode, with ideal clocks before the clock tree; hold is the worst of SS
and FF from the clock tree on. Figures come from the flow's own estimates or extraction, except in
rows marked "sign-off", which are sign-off's. Area is that of the cells and macros. The RTL changed
between most runs, so the cell count moves by a few percent from row to row. In the rows of the
global and detailed route, slack is that of the global route after its repair; n/r marks a figure
that was not recorded.

===================================  ======  ========  ========  =========  =========  ===  ==========  ==========================
run                                  stage   WNS (ps)  TNS (ps)  hold (ps)  overflow   DRC  area (um2)  record
===================================  ======  ========  ========  =========  =========  ===  ==========  ==========================
TRK_ENTRIES 24                       placed  +65.0     0         -          -          -    34,017      ``first_synthesis.rst``
TRK_ENTRIES 32                       placed  +63.3     0         -          0 (trial)  -    35,108      ``placed_timing.rst``
TRK_ENTRIES 40                       placed  +38.4     0         -          -          -    36,215      ``first_synthesis.rst``
memories on the nearest leaf         cts     -31.7     -304      -147.6     -          -    36,917      ``clock_tree.rst``
memory buffers outside their region  cts     +5.8      0         +9.9       -          -    35,916      ``clock_tree.rst``
memory buffers as leaf gates         cts     +61.2     0         +10.0      -          -    36,252      ``clock_tree.rst``
arm junction blockage                groute  +27.6     0         +10.1      0          -    36,397      ``routing.rst``
first detailed route                 route   +35.7     0         +10.6      0          289  36,407      ``routing.rst``
LRU pins a quarter track off         final   +49.1     0         -7.3       0          0    n/r         ``routing.rst``
same layout, sign-off                final   +57.6     0         +3.4       0          0    n/r         ``signoff_iterations.rst``
leaf twins and scan-out buffers      final   +49.1     0         +8.4       0          0    35,373      ``signoff_iterations.rst``
complete sign-off                    final   +62.9     0         +7.3       0          0    35,373      ``signoff_full.rst``
chains end on reset registers        final   +62.8     0         +7.5       0          0    35,335      ``signoff_full.rst``
same layout, complete sign-off       final   +62.8     0         +7.5       0          0    35,335      ``signoff_full.rst``
ECO revision, complete sign-off      final   +62.8     0         +7.5       0          0    35,335      ``eco_revision.rst``
same layout, new bench cases         final   +62.8     0         +7.5       0          0    35,335      ``signoff_full.rst``
ECO revision, new bench cases        final   +62.8     0         +7.5       0          0    35,335      ``eco_revision.rst``
set reservation, fixed outline       final   +61.5     0         +5.6       0          0    35,560      ``signoff_reservation.rst``
same layout, sign-off iteration      final   +82.0     0         +6.0       0          0    35,560      ``signoff_reservation.rst``
same layout, sign-off from empty     final   +82.0     0         +6.0       0          0    35,560      ``signoff_reservation.rst``
refusal rule, flow from empty        final   +50.6     0         +7.9       0          0    35,644      ``release.rst``
same layout, release run (sign-off)  final   +75.4     0         +6.0       0          0    35,644      ``release.rst``
ECO revision, flow, release run      final   +50.6     0         +7.9       0          0    35,644      ``release.rst``
ECO revision, release (sign-off)     final   +74.3     0         +5.4       0          0    35,644      ``release.rst``
clock gates, no kept placer repairs  final   +45.9     0         +9.3       0          0    34,805      ``area_power_recovery.rst``
chains end on reset-cleared regs     route   -         -         -          0          626  n/r         ``area_power_recovery.rst``
LRU junctions 30%, words upsized     final   +41.7     0         +9.1       0          0    34,961      ``area_power_recovery.rst``
buffers out on routed wires          final   +13.3     0         +5.0       0          0    34,892      ``area_power_recovery.rst``
ports' hold buffers kept             final   +9.5      0         +5.0       0          0    34,898      ``area_power_recovery.rst``
release 1.1, flow from empty         final   +9.5      0         +5.0       0          0    34,898      ``release_1_1.rst``
same layout, release 1.1 (sign-off)  final   +24.8     0         +3.1       0          0    34,898      ``release_1_1.rst``
ECO revision, flow, release 1.1      final   +9.5      0         +5.0       0          0    34,898      ``release_1_1.rst``
ECO revision, release 1.1 sign-off   final   +24.8     0         +3.0       0          0    34,898      ``release_1_1.rst``
one pass-response queue              route   -         -         -          0          211  n/r         ``release_1_2.rst``
per-bank queues, stamps              route   -         -         -          0          86   n/r         ``release_1_2.rst``
the same, keep-out ring              final   +0.7      0         +7.4       0          0    n/r         ``release_1_2.rst``
ring, LRU junctions 20%              final   +29.3     0         +9.6       0          0    n/r         ``release_1_2.rst``
final RTL, ring, junctions 20%       final   +11.3     0         +7.7       0          0    n/r         ``release_1_2.rst``
release 1.2, flow from empty         final   +43.1     0         +8.3       0          0    34,489      ``release_1_2.rst``
same layout, release 1.2 (sign-off)  final   +55.9     0         +8.2       0          0    34,489      ``release_1_2.rst``
first repair, one synthesis build    route   -         -         -          n/r        45   n/r         ``release_1_3.rst``
first repair, best of eight builds   final   n/r       n/r       n/r        0          0    n/r         ``release_1_3.rst``
first late register, junctions 30%   route   -         -         -          n/r        87   n/r         ``release_1_3.rst``
final RTL, junctions 20%             final   +4.7      0         n/r        0          0    n/r         ``release_1_3.rst``
release 1.3, flow from empty         final   +27.2     0         +8.5       0          0    n/r         ``release_1_3.rst``
same layout, release 1.3 (sign-off)  final   +40.1     0         +7.7       0          0    34,565      ``release_1_3.rst``
release 1.4 RTL, junctions 30%       route   -         -         -          0          56   n/r         ``release_1_4.rst``
the same, off-track wires            route   -         -         -          0          56   n/r         ``release_1_4.rst``
the same, junctions 20%              final   +20.5     0         +8.3       0          0    n/r         ``release_1_4.rst``
same layout (sign-off slack)         final   +44.1     0         +7.6       0          0    n/r         ``release_1_4.rst``
release 1.4, limits with margin      final   +20.5     0         +8.3       0          0    n/r         ``release_1_4.rst``
same layout, release 1.4 (sign-off)  final   +44.1     0         +7.6       0          0    34,438      ``release_1_4.rst``
release 1.5 RTL, trial build         final   +34.4     0         +7.6       0          0    n/r         ``release_1_5.rst``
same layout (sign-off slack)         final   +51.0     0         +7.4       0          0    n/r         ``release_1_5.rst``
same layout, release 1.5 (sign-off)  final   +51.0     0         +7.4       0          0    34,439      ``release_1_5.rst``
===================================  ======  ========  ========  =========  =========  ===  ==========  ==========================
