.. ============================================================================
.. README.rst
.. Table of the flow's runs and their records
.. ============================================================================

========
Runs
========

Each run that decided something has a short record beside this table. Timing is at the slow corner on placement
parasitics, hold at the fast corner. Up to run 8 clocks are ideal and hold is before any hold repair. Runs 9 to 11
give the figures after the clock tree stage and its hold repair. Area is the standard cell area with macros over the
core. Overflow is the placer's up to run 8 and the global router's from run 9 on, after two congestion iterations
unless the route ended. The DRC count is the detailed router's violation count at its last finished iteration. From
run 15's sign-off on, timing and hold are the sign-off command's worst figures over every mode and corner, on its own
extraction, and TNS is the functional setup total at the slow corner.

The runs are listed below in the order in which they were made.

=====================  ==================  =======  =======  =======  ========  ====  ====================  =========
Record                 Stage reached       WNS ns   TNS ns   Hold ns  Overflow  DRC   Area                  Commit
=====================  ==================  =======  =======  =======  ========  ====  ====================  =========
synthesis_count        synthesis           --       --       --       --        --    947,756 um2 cells,    --
                                                                                      53,857
gpl_timing_driven      global placement,   --       --       --       stopped   --    --                    --
                       stopped                                        at 0.634
flow_gates             global placement    --       --       --       0.10      --    54.7% of the core     --
sram_liberty           global placement,   --       --       --       --        --    --                    --
                       stopped
early_signoff          global placement    --       --       --       0.10      --    --                    --
placement, run 1       detailed placement  -0.914   -32.78   -0.270   0.10      --    55%                   --
placement, run 2       detailed placement  -1.468   -52.39   -0.255   0.10      --    55%                   --
placement, run 3       detailed placement  -1.549   -69.10   -0.371   0.10      --    54.9%, 60,693 cells   --
placement, run 4       detailed placement  -1.549   -69.10   -0.371   0.10      --    54.9%, 60,722 cells   e77aace
synthesis_delay,       detailed placement  -3.224   -79.17   -0.387   0.10      --    55%, 54,994 cells     6b328e8
run 5                                                                                                       with
                                                                                                            changes
repair_slew, trial     detailed placement  -1.375   --       --       0.10      --    55%, 55,532 cells     6b328e8
with buffering in                                                                                           with
setup repair                                                                                                changes
repair_slew, trial     detailed placement  -1.689   -27.84   -0.419   0.10      --    57%, 62,813 cells     6b328e8
with 0.5 ns limit                                                                                           with
                                                                                                            changes
synthesis_delay and    detailed placement  +0.027   0        -0.487   0.10      --    56.4%, 62,078 cells   65a307b
repair_slew, run 6                                                                                          with
                                                                                                            changes
synthesis_delay,       detailed placement  -0.585   -1.469   -0.509   0.10      --    56%, 60,722 cells     65a307b
trial without ABC                                                                                           with
buffering                                                                                                   changes
placed_timing, run 7   detailed placement  -0.309   -0.806   -0.506   0.10      --    56.4%, 62,000 cells   d035328
scan_shift, run 8      detailed placement  -0.019   -0.025   -0.492   0.10      --    56%, 62,045 cells     88f3748
routing_corridors,     global route,       -0.309   -0.849   -1.481   51,471    --    60.0%, 67,654 cells   be7b5d5
run 9                  stopped
routing_corridors,     global route,       -0.043   --       --       26,716    --    52%                   d7ed6b2
run 10                 two iterations                                                                       with
                                                                                                            changes
first_pass, run 11     global route,       -0.171   -0.604   -1.631   11,445,   --    52.56%, 67,641 cells  63c4242
                       lost at repair                                 0 at end
first_pass, run 12     global route        -0.171   -0.604   -1.631   0         --    52.56%, 67,641 cells  b59e698
second_pass, run 13    clock tree          -0.169   -0.267   -1.542   --        --    52.66%                b6b3794
second_pass, run 13    global route,       -5.252   -107.8   -1.671   0         --    --                    b6b3794
                       after repair                                                                         with
                                                                                                            changes
second_pass, run 13    detailed route,     --       --       --       0         7     --                    b6b3794
                       lost at antenna                                                                      with
                       repair                                                                               changes
second_pass, trial     clock tree          -3.480   -956.5   --       --        --    --                    2512cc0
with corridor mouths                                                                                        with
                                                                                                            changes
second_pass, run 14    clock tree          -0.171   -2.522   -1.557   --        --    --                    2512cc0
second_pass, run 14    global route,       -5.753   -377.6   -2.684   0         --    --                    2512cc0
                       after repair                                                                         with
                                                                                                            changes
second_pass, run 15    clock tree          -0.333   -0.740   -1.293   --        --    52.88%                2512cc0
                                                                                                            with
                                                                                                            changes
second_pass, run 15    global route,       -1.249   -100.4   -1.452   0         --    --                    2512cc0
                       after repair                                                                         with
                                                                                                            changes
third_pass, run 15     detailed route      --       --       --       --        0     --                    b8af0c7
third_pass, run 15     sign-off, all       -0.849   -6.7     -1.510   --        --    53.31%                b8af0c7
                       modes                                                                                with
                                                                                                            changes
third_pass, run 15     ECO, sign-off       -1.532   -39.5    -1.318   --        0     --                    697d150
                       timing, 396 opens
third_pass, run 16     global route,       -1.010   -46.3    -1.606   0         --    53%                   4bd09c3
                       after repair
third_pass, run 16     sign-off, timing    -1.115   -33.7    -1.049   --        0     --                    4bd09c3
                       groups
fourth_pass, run 17    sign-off, groups    -0.702   --       -0.012   0         0     52.53%                2071fc3
fourth_pass, run 18    clock tree          +0.037   0        --       --        --    --                    40bcf70
fourth_pass, run 19    global route,       --       --       --       0         --    --                    e62ed10
                       fast corner only
fourth_pass, run 19    sign-off, groups    -0.559   -8.87    -0.038   --        0     52.35%, 67,181 cells  e62ed10
fourth_pass, run 20    clock tree          +0.051   0        --       --        --    52%                   3db303b
fourth_pass, run 20    global route,       -0.469   -2.65    --       0         --    --                    3db303b
                       after repair
fifth_pass, run 20     sign-off, groups    -0.574   -3.36    -0.102   0         0     52.63%, 67,836 cells  3db303b
                       without DRC, LVS
fifth_pass, run 21     clock tree          -0.017   -0.017   --       --        --    --                    57a738c
                                                                                                            with
                                                                                                            changes
fifth_pass, run 21     global route,       -0.324   -0.588   --       0         --    53%                   57a738c
                       after repair                                                                         with
                                                                                                            changes
fifth_pass, run 20     ECO stage,          -0.573   -3.39    +0.052   --        635   --                    aa6435a
with the ECO           sign-off groups                                                                      scripts
fifth_pass, run 21     detailed route      --       --       --       --        0     --                    57a738c
                       before antennas                                                                      with
                                                                                                            changes
fifth_pass, run 21     sign-off, timing    +0.069   0        +0.058   0         0     53%                   57a738c
                       group only                                                                           with
                                                                                                            changes
sixth_pass, run 21     sign-off, groups    +0.069   0        +0.058   0         0     53%                   74d7da4
rebuilt                with DRC, LVS
sixth_pass, run 22     sign-off, timing    +0.076   0        +0.059   0         0     --                    a42d511
                       group, routed
sixth_pass, run 22     sign-off, timing    +0.076   0        +0.060   --        5     --                    cd3f745
with the ECO           and layout groups
sixth_pass, run 23     sign-off, whole     +0.076   0        +0.059   0         0     52.90%, 68,624 cells  0a61283
                       run
seventh_pass, run 24   sign-off, whole     +0.043   0        +0.058   0         8     52.90%                2695a98
                       run in two parts
eighth_pass, run 25    sign-off, whole     +0.133   0        +0.058   0         0     --                    eb64144
                       run
ninth_pass, run 26     sign-off, whole     +0.133   0        +0.058   0         0     52.90%, 68,636 cells  0d62f73
                       run, clean
                       checkout
tenth_pass, run 27     sign-off, whole     +0.133   0        +0.058   0         0     52.90%, 68,636 cells  f77c3d0
                       run, clean
                       checkout
eleventh_pass, run 28  clock tree, gated   -0.115   -0.229   --       --        --    --                    819d394
                       RTL
eleventh_pass, run 29  global route        -1.476   -37.1    -0.869   0         --    54%                   819d394
eleventh_pass, run 30  clock tree          -0.784   -5.46    +0.040   --        --    --                    819d394
eleventh_pass, run 31  clock tree          -1.003   -78.2    +0.035   --        --    --                    bbc9af9
eleventh_pass, run 32  clock tree          -0.176   -0.490   +0.035   --        --    --                    70a09cb
eleventh_pass, run 33  detailed route,     -0.232   -0.820   -0.030   0         0     54.26%, 65,510 cells  70a09cb
                       ECO stopped
eleventh_pass, run 34  clock tree          -0.377   -0.932   -0.815   --        --    --                    0413a7a
eleventh_pass, run 35  global route        -1.411   -24.2    -2.011   0         --    --                    bb53684
eleventh_pass, run 36  global route        -1.411   -24.5    +0.064   0         --    --                    d12763a
twelfth_pass, run 37   detailed route,     -0.400   -1.818   -0.592   0         0     52.89%, 64,051 cells  b8fdb10
                       ECO stopped
twelfth_pass, run 38   detailed route,     +0.022   0        -0.634   0         0     --                    c99d851
                       antenna round
                       stopped
twelfth_pass, run 39   detailed route,     -0.054   -0.054   -0.358   0         0     --                    07a8e98
                       stopped in its
                       antenna rounds
thirteenth_pass,       detailed route,     -0.130   -0.300   -0.072   0         0     --                    40f35f3
run 41                 stopped in its
                       third antenna
                       round (DRT-0206)
fourteenth_pass,       global route        -0.361   -2.694   +0.035   0         --    --                    c7bc852
run 42c                (make grt)
fourteenth_pass,       route, ECO          -0.133   -0.311   -0.066   0         0     --                    c7bc852
run 42                 reroute stopped
fourteenth_pass,       ECO reroute,        --       --       --       --        1     --                    8e1b5f5
run 43                 stopped                                                                              with
                                                                                                            changes
fourteenth_pass,       final, sign-off     -0.156   -0.322   +0.049   0         3     1,428,936 um2 cells,  7dfbb8a
run 44                 groups without                                                 52.97%                with
                       drc and lvs                                                                          changes
fourteenth_pass,       ECO reroute,        --       --       --       --        --    --                    39ce118
run 45                 stopped                                                                              with
                                                                                                            changes
fifteenth_pass,        final, sign-off,    +0.114   0        +0.049   0         0     1,428,943 um2 cells,  990a544
run 46                 whole                                                          52.97%
=====================  ==================  =======  =======  =======  ========  ====  ====================  =========

Runs 1 to 4 of the placement are described in the placement record. The RTL moved between them, so their figures
differ by more than the flow's changes. The commit is that of the checkout a run started from. Runs 5 and 6 and the
trials ran with flow changes not yet committed at the time, and run 6 and the last trial with a pending CIC change as
well, as their records describe. The two repair trials started from the global placement of run 5 and ran the
placement stage only. Run 8 rebuilt the flow from synthesis after the MBIST hold was masked in test mode, and its globally placed
netlist passes the shift simulation of the scan shift record. Run 12 reused the tree database of run 11. Runs 17 and 18 ran on a machine that was replaced before their logs were kept, and run 19 was the first on the
replaced one, whose OpenROAD lost the slow corner in two of its stages (``fourth_pass.rst``, section 8). The layout
picture ``layout.png`` shows run 46's final database: pads in grey, macros in blue, standard cells in red and the
TopMetal straps in yellow; run 25's was shown there up to commit 862bf81. Run 23 took run 22's global route, and run 22 took run 21's placement (sixth pass).
For run 22 with the ECO the DRC column gives the sign-off routing check's markers. For run 20 with the ECO the DRC column gives the sign-off routing check's markers, of
which 58 are shorts. The EM and IR records of runs 20, 23 and 25 are ``emir_run20.rst``, ``emir_run23.rst`` and ``emir_run25.rst``, and the netlist MBIST
simulations of runs 20, 24 and 25 are ``mbist_netlist.rst``. Run 24 is the first ``make signoff`` from a clean
checkout, and its DRC column gives the sign-off routing check's markers after the ECO stage's reroute (seventh pass). Run 25 continues run 24's clone from the ECO stage on, with the held-net
reroute (eighth pass); its DRC column gives the sign-off routing check's markers. Run 26 is a ``make signoff`` from a
clean checkout of 0d62f73 (ninth pass), whose routed, ECO and final databases are identical to run 25's byte for
byte. Run 27 is the ``make signoff`` of release 1.1 from a clean checkout of f77c3d0 (tenth pass), with the
eight-station workload; its routed, ECO and final databases are again identical to run 25's. The EM and IR record of
the eight-station workload is ``emir_release11.rst``.
Runs 28 to 36 are release 1.2's flow runs on the gated RTL (eleventh pass). Runs 29, 30 and 34 to 36 are the
attempts at the electrical repair, run 32 tried the balanced gate taps on run 31's placement, and run 33 went on to
the detailed route, whose ECO stage stopped on its reroute; its figures are the sign-off command's on the routed
database. The working trees of runs 28 to 30 held flow changes of the following commits. Run 33's routed database is
shown in ``layout_run33.png``.
Runs 37 to 39 are release 1.2's runs from clean checkouts (twelfth pass), with the scan chains ordered by clock group.
Run 37's figures are the sign-off command's on its routed database, whose ECO stage was stopped in its reroute, and
run 38's are those of the sign-off extraction of its detailed-routed database, before the antenna round in which its
route stage stopped. Run 39's are likewise those of its detailed-routed database; it was stopped in its antenna
rounds for time. Run 37's routed database is shown in ``layout_run37.png``.
Run 41 is ``make signoff`` from a clean checkout of the RTL with the thirteenth pass's mends. Its figures are those
of the sign-off extraction of its detailed-routed database, before the antenna rounds; its route stage stopped on
DRT-0206 in the third round. Its detailed-routed database is shown in ``layout_run41.png``.
Run 42 is ``make signoff`` in a clean checkout of c7bc852 from the route stage on, with run 41's databases up to
global route, which run 42c rebuilt from a clean checkout with the same tree and global route databases byte for
byte. Its figures are the sign-off command's on the route stage's database, before the ECO stage, whose reroute was
stopped. Its routed database is shown in ``layout_run42.png``.
Run 43 is a trial of the ECO stage alone on run 42's shift session database, with the held nets over the new cells
routed again from the first session (``flow/eco_procs.tcl``, committed after it). Its DRC column gives the router's
violations at the end of its third reroute session.
Run 44 is ``make signoff`` in a clean checkout of 7dfbb8a from the ECO stage on, with run 42's databases up to the
route stage; from its eighth reroute session on its scratch sessions ran with the three changes to
``flow/eco_reroute.tcl`` committed during it (6df08a8, cfb7e68, 7b2cb95). Its figures are the sign-off command's on
its final database, without drc and lvs, and its DRC column gives the sign-off routing check's markers besides the
top_layer tool row. Its final database is shown in ``layout_run44.png``. Run 45 is a trial of the ECO stage with the
FIFO slots' clock delayed (uncommitted changes), stopped in its first reroute session.
Run 46 is ``make signoff`` in a clean checkout of 990a544 from the ECO stage on, with run 42's databases up to the
route stage, through the mended ECO stage, the final database, GDS, views and the sign-off command's whole run
(fifteenth pass). Its figures are the sign-off command's on its final database, and its DRC column gives the sign-off
routing check's markers besides the top_layer tool row. Its final database is shown in ``layout.png``.
