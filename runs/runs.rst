Runs
====

One row per run that decided something. Slack figures are at the ss corner
(1.60 V, 100 C) with 5% OCV and the specification's uncertainty, from
placement with estimated parasitics and ideal clocks, in the fast mode unless
a mode is named. Figures that touch an SRAM rest on its typical Liberty view
with a 10% derate and are estimates. Overflow is that of a global route of
the placed block for runs 008 to 011 (no clock tree) and of the block after
the clock tree from run 012 on; hold from run 010 on is at ff after the
clock tree. Run 012 lists the best trial; its record has all of them.

.. table:: Runs

   ====  ========================  ============  ========  ==========  ========  ========  =======  =========================
   Run   Record                    Stage         WNS (ns)  TNS (ns)    Hold      Overflow  DRC      Area
   ====  ========================  ============  ========  ==========  ========  ========  =======  =========================
   001   r001_first_synthesis      synthesis     n/a       n/a         n/a       n/a       n/a      26,103 cells, 279,948 um2
   002   r002_header_overhead      bench         n/a       n/a         n/a       n/a       n/a      n/a
   003   r003_mutants              bench         n/a       n/a         n/a       n/a       n/a      n/a
   004   r004_first_placement      placement     -2.66     -251.3      +0.33     not run   not run  34,118 cells
   005   r005_placement            placement     -0.04     -0.07       +0.31     not run   not run  35,931 cells, 51% placed
   006   r006_ci                   global place  n/a       n/a         n/a       not run   not run  n/a
   007   r007_clock_tree_trial     clock tree    -6.36     not kept    -3.37     42,748    not run  n/a
   008   r008_spread_placement     placement     -0.87     not kept    n/a       62,143    not run  35,931 cells
   009   r008_spread_placement     placement     -1.52     not kept    n/a       not run   not run  35,931 cells
   010   r010_guides_and_tree      clock tree    -2.47     not kept    -0.18     77,474    not run  51% placed
   011   r011_prefetch_channel     clock tree    -1.72     -18.98      -0.11     24,129    not run  51% placed
   012   r012_routing_trials       global route  -0.81     not kept    n/a       16,509    not run  51% placed
   013   r013_first_route          GDS           -4.65     -1,492      -0.27     23,917    143,947  52%, 2,549,880 um2
   014   r014_unguided_placement   sign-off      -21.53    -11,190     -1.89     13,753    140,068  52.5%, final layout
   015   r015_west_read_pins       sign-off      -6.62     -7,844      -1.16     1,458     64,573   50.9%, 652,313 um2 cells
   016   r016_floorplan_and_trees  sign-off      -2.23     -201.7      -0.29     484       0        51.3%, 676,171 um2 cells
   017   r017_cloned_gates         sign-off      -3.35     -1,151      -0.28     226       0        51.6%, 690,641 um2 cells
   018   r017_cloned_gates         sign-off      -3.67     -750.8      -0.20     203       0        51.6%, 690,808 um2 cells
   019   r019_route_repair         sign-off      -2.01     -572.1      -0.01     281       0        725,870 um2 cells
   020   r019_route_repair         sign-off      -1.72     -947.2      met       292       25       stopped in layout DRC
   021   r019_route_repair         sign-off      -1.81     -330.6      +0.00     292       0        52.4%, 726,612 um2 cells
   022   r022_write_stages         clock tree    -1.64     -418.2      met       not run   not run  35,715 cells, stopped
   023   r022_write_stages         global route  -0.44     -6.10       n/a       332       13       on run 021's tree, stopped
   024   r022_write_stages         global route  -1.58     -146.1      n/a       230       0        36,806 cells, stopped
   025   r022_write_stages         sign-off      -0.97     -68.9       -0.14     249       0        52.6%, 742,492 um2 cells
   026   r022_write_stages         global route  -1.12     -3.35       n/a       455       not run  36,553 cells, stopped
   027   r027_trees_round_srams    sign-off      -1.65     -54.9       -0.085    281       0        52.6%, 742,580 um2 cells
   028   r027_trees_round_srams    global route  -0.76     not kept    n/a       480       not run  36,553 cells, stopped
   029   r029_eco_sizing           ECO           -0.35     -2.15       -0.07     409       39       own reading, stopped
   030   r029_eco_sizing           ECO           -0.57     -0.86       -0.10     281       49       own reading, stopped
   031   r029_eco_sizing           sign-off      -0.39     -1.03       +0.008    281       18       52.6%, 744,086 um2 cells
   032   r032_kept_guides          sign-off      -0.55     -3.14       +0.033    281       0        52.6%, 743,944 um2 cells
   033   r033_sizing_after_route   ECO           -0.19     not kept    n/a       281       not run  own reading, stopped
   034   r033_sizing_after_route   sign-off      -0.29     -1.49       +0.010    281       0        52.6%, 746,541 um2 cells
   035   r033_sizing_after_route   ECO           n/a       not kept    n/a       1,198     1,121    stopped in the last route
   036   r036_launch_clocks        ECO           n/a       not kept    n/a       281       137      stopped in the last route
   037   r036_launch_clocks        sign-off      -0.19     -0.19       +0.020    281       0        52.7%, 746,945 um2 cells
   038   r036_launch_clocks        ECO           n/a       not kept    n/a       281       314      stopped in the antenna round
   039   r036_launch_clocks        sign-off      +0.0002   0.00        +0.014    281       0        52.7%, 746,955 um2 cells
   040   r040_size_margin          sign-off      -0.10     -0.18       +0.017    281       0        52.7%, 747,437 um2 cells
   041   r040_size_margin          sign-off      -0.0008   -0.0008     +0.021    281       0        52.7%, 746,951 um2 cells
   042   r040_size_margin          sign-off      +0.017    0.00        +0.025    281       0        52.7%, 747,050 um2 cells
   043   r040_size_margin          sign-off      -0.046    -0.046      +0.014    281       0        52.7%, 747,529 um2 cells
   044   r044_diodes               sign-off      -0.020    -0.020      +0.0075   281       0        52.7%, 748,279 um2 cells
   045   r044_diodes               sign-off      -0.034    -0.034      -0.015    281       0        52.7%, 748,259 um2 cells
   046   r044_diodes               ECO           n/a       not kept    n/a       281       6        stopped in the last route's fallback
   047   r044_diodes               sign-off      -0.049    -0.049      -0.015    281       0        stopped in its own checks
   048   r044_diodes               ECO           n/a       not kept    n/a       281       22       stopped in the touched route
   049   r044_diodes               sign-off      +0.061    0.00        +0.047    281       0        52.7%, 748,520 um2 cells
   050   r050_wires                sign-off      +0.079    0.00        +0.037    281       0        52.7%, 749,264 um2 cells
   051   r050_wires                ECO           n/a       not kept    n/a       281       422      stopped in the touched diodes
   052   r050_wires                sign-off      +0.080    0.00        +0.036    281       0        52.7%, 749,434 um2 cells
   053   r053_groups               sign-off      +0.076    0.00        +0.032    281       0        52.7%, 751,478 um2 cells
   054   r053_groups               sign-off      +0.081    0.00        +0.032    281       0        52.8%, 752,444 um2 cells
   055   r053_groups               sign-off      +0.075    0.00        +0.042    281       0        52.8%, 752,432 um2 cells
   056   r056_mended_rtl           sign-off      +0.017    0.00        +0.045    579       0        53.3%, 779,426 um2 cells
   057   r056_mended_rtl           global route  -0.75     -5.16       n/a       216       not run  36,323 cells, trial
   058   r058_read_port            ECO           -1.42     -7.55       n/a       361       32       36,173 cells, stopped
   059   r058_read_port            sign-off      -1.530    -121.4      +0.012    359       11       52.8%, 752,190 um2 cells
   060   r058_read_port            ECO           -0.58     -8.93       n/a       173       0        35,931 cells, trial, stopped
   061   r061_route_choice         sign-off      -0.191    -1.27       +0.048    173       0        52.9%, 758,178 um2 cells
   061b  r061_route_choice         sign-off      -0.170    -0.21       -0.017    173       0        two clock nets open
   061c  r061_route_choice         sign-off      -0.170    -0.21       +0.017    173       0        52.9%, 760,697 um2 cells
   062   r062_skip_wait            bench         n/a       n/a         n/a       n/a       n/a      n/a
   063   r063_antenna_views        sign-off      +0.081    0.00        +0.047    83        0        52.9%, 761,660 um2 cells
   064   r064_diode_mend           sign-off      -1.160    -31.09      -0.134    159       0        798,845 um2 cells
   065   r065_hold_guard           sign-off      +0.014    0.00        +0.050    127       0        antenna on net8576
   065b  r065_hold_guard           sign-off      +0.014    0.00        +0.050    127       0        767,795 um2 cells
   ====  ========================  ============  ========  ==========  ========  ========  =======  =========================

From run 014 on, WNS, TNS and hold are the sign-off command's (extracted
parasitics, ss, fast mode), and the DRC column is the router's marker count
after its last pass; the layout DRC errors stand in the records. Runs 022,
023, 024, 026 and 028 were stopped before sign-off, and their slack is the
flow's single-mode report of the stage named (fast mode, ss); 023's and
024's DRC figure is the detailed route stage's, before the ECO. Runs 029
and 030 were stopped after the ECO, and their slack and hold are the
flow's single-mode reports on the ECO's database extracted with the flow's
rules, their hold shift mode's at ff. Run 025's hold is shift mode's at ff, run 027's is at ss on one scan
link in every mode, and run 031's is the worst of every mode and corner
(shift mode at ff), as are runs 032's and 034's. Runs 030 to 035 carry
run 027's stages up to the detailed route, so their overflow is run 027's;
the DRC figure of runs 032 and 034 is their ECO's last route's. Run 033
was stopped in its ECO's last route, and its slack is the flow's reading of
its third repair's fast-mode session (sign-off's extraction, the repair's
new nets on the placement estimate). Run 035 was stopped in its last
route's fallback; its overflow is that fallback's fresh global route, and
its DRC figure the markers at its last pass before the stop.
Runs 036 to 039 carry run 027's stages up to the detailed route too. Run
036 was stopped in the reroute round its last route's one marker, and its
DRC figure is that reroute's markers after 10 passes; run 038 was stopped
in the antenna round after run 037's last route, and its DRC figure is
that round's route at pass 17. Run 037's hold is the worst of every mode
and corner (ff), as is run 039's.
Runs 040 to 043 carry run 039's ECO sessions up to the route after the
second repair (run 034's) and run 027's stages before them; their hold is
the worst of every mode and corner. Runs 040, 041 and 043 were stopped in
their own checks after the sign-off command had reported.
Runs 044 to 049 carry run 042's stages up to its last route (runs 044 and
045) or to the antenna rounds (run 046), and runs 047 to 049 run 045's
diode block; their DRC figure is the last route the run made (the
diodes' route for runs 044 and 045, the touched route for runs 047 and
049, run 046's last route from the kept guides before its fallback and
run 048's touched route at its fifth pass when stopped), and their hold
is the worst of every mode and corner. Run 047's TNS and hold are from
its sign-off command, which gave no verdict line before the run was
stopped.
Runs 050 to 052 carry run 049's diode block and run its touch sessions
again (run 051 carries run 050's wires session and run 052 run 051's
touched route); their DRC figure is the last route the run made (the
touched route for run 050, and the touched diodes' route for runs 051
and 052, run 051's at its first pass, where it stopped), and their hold
is the worst of every mode and corner.
Runs 053 to 055 carry run 052's diode block (run 053 its touch sessions
too) and run the ECO sessions after it again; their DRC figure is the
touched diodes' route, and their hold the worst of every mode and
corner.
Run 056 builds every stage again from synthesis, on the RTL before the
prefetch read-port mend. It was stopped in the ECO and resumed on the
same build folder; its DRC figure is the touched diodes' route, and its
hold the worst of every mode and corner.
Run 057 is a trial taken to the global route with 4 threads, with the
registered drop test and tree trial B of the record of run 056, neither
of them on main.
Run 058 builds every stage from synthesis with the read-port mend and was
stopped in the ECO's antenna rounds; its slack is the ECO's first repair
in fast mode, and its DRC figure the detailed route stage's. Run 059 adds
the hold count as coded; its ECO was resumed by hand after a stop (the
sessions after the route after the second repair at 14 threads), its
slack is sign-off's in fast mode, its DRC figure the touched route's
markers, and its hold the worst of every mode and corner.
Run 065 builds every stage from synthesis with 8 threads (the ECO with
14) and the ECO's hold guard (2e15822); its ECO was resumed by hand from
the wires session (f28da95), and run 065b, a copy of its build folder,
from the touched route (f7275b3). Their figures are sign-off's, hold the
worst of every mode and corner (ff), overflow the global route stage's and
the DRC figure the touched diodes' route's markers.
Run 064 builds every stage from synthesis with 14 threads and the ECO's
diode-round mend (89b3df4 to 522066e); its ECO was resumed by hand from the
diode session on the same build folder. Its figures are sign-off's, its
hold the worst of every mode and corner (shift mode at tt), its overflow
the global route stage's and its DRC figure the touched diodes' route's
markers.
Run 063 builds every stage from synthesis with the repaired antenna views
(ba3a23d) on run 061c's RTL; it was stopped in the ECO's final route
session and resumed by hand from that session on the same build folder.
Its figures are sign-off's, its overflow the global route stage's and
its DRC figure the touched diodes' route's markers.
Run 062 is a bench experiment on run 061c's RTL: the cycles without a beat
that a sequencer needs after an early ``unload_last``.
Runs 061b and 061c go on from run 061's touched route on copies of its
build folder; their figures are sign-off's on their own final blocks, and
their overflow and DRC figures are run 061's (record of run 061).
Run 060 is a trial with 4 threads, not on main (design review X47),
stopped in the ECO's first antenna round; its slack is the ECO's first
repair in fast mode (-0.09 ns after the global route's repair), and its
DRC figure the detailed route stage's.
Run 013's slack is with the global route estimate and no repair at global
route; after the clock tree, with placement estimates, it had -0.46 ns and
-1.28 ns. Its DRC figure is the detailed router's marker count after four
passes, not a layout DRC.
