.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

Runs
====

Each row is one flow run that decided something. WNS and TNS are setup at the slow corner, hold is the worst
hold slack at the fast corner, both from the flow's own reports at the stage reached; after detailed
routing they come from a fresh extraction of the routed database with the corners' capacitance spread. Overflow is global-route
overflow and DRC the router's violation count, where those stages were reached. Area is the standard-cell area
without fill. A run stopped inside a stage gives the figures at which it was stopped: the Metal3 0.45 row
those of its first global route, before repair. The sign-off rows give the worst slack over both modes and
all corners: in the second one, shift-mode recovery and hold, with functional mode met. Shift hold is the
worst hold of the shift paths (into the scan inputs and out at the scan ports) at the fast corner, from
the stage summaries since the flow times both modes. The ECO repair probe row is the repair session's own
estimate before routing, run by hand on the routed edit, and the release-bar rows are sign-off runs with
--release on builds listed above. The first release 1.0.1 try stopped in its first repair round: its row
gives that round's extracted figures before repair, and the row below it the same round run again after
the fix, with the round's own estimate after repair. The first release 1.1 try stopped likewise: its
row gives its first round's extracted figures before repair. The 160 um trial's sign-off run failed its
rtl check once (and its record check against release 1.0.1's figures); the same rtl check passed when run
again alone. The fcf9e04 sign-off run failed its clocks check alone (one clock pin over the slew limit).

==========================  ==========  =========  ========  =========  ==========  ========  =====  =========  ====================
Run                         Stage       WNS (ns)   TNS (ns)  Hold (ns)  Shift hold  Overflow  DRC    Area, mm2  Record
==========================  ==========  =========  ========  =========  ==========  ========  =====  =========  ====================
trial synthesis             synthesis   n/a        n/a       n/a        n/a         n/a       n/a    n/a        trial_synthesis.rst
placement, first outline    placement   0.000      0.000     -0.178     n/a         n/a       n/a    1.136      placement_te8.rst
placement, 2,720 x 1,700    placement   +0.111     0.000     -0.116     n/a         n/a       n/a    1.014      placement_te8.rst
clock tree, first           cts         +0.170     0.000     -0.049     n/a         n/a       n/a    1.098      clock_tree.rst
clock tree, latest          cts         +0.160     0.000     +0.040     n/a         n/a       n/a    1.107      clock_tree.rst
route, grid with walls      global      n/a        n/a       n/a        n/a         38,859    n/a    n/a        first_routing.rst
route, walls removed        global      -1.462     -5.439    +0.049     n/a         0         n/a    1.125      first_routing.rst
route, walls removed        detailed    n/a        n/a       n/a        n/a         0         0      1.125      first_routing.rst
capture held, 100 um        placement   +0.197     0.000     -0.115     n/a         n/a       n/a    1.011      read_capture.rst
capture held, 100 um        cts         -0.163     -0.922    +0.038     n/a         n/a       n/a    1.110      read_capture.rst
2,750 x 1,719, 120 um       placement   +0.050     0.000     -0.091     n/a         n/a       n/a    1.007      outline.rst
2,750 x 1,719, 120 um       cts         +0.129     0.000     +0.041     n/a         n/a       n/a    1.104      outline.rst
2,750 x 1,719, Metal3 0.50  global      +0.001     0.000     -0.229     n/a         3         n/a    1.119      outline.rst
same, trial route           detailed    -1.923     -19.230   -0.324     n/a         n/a       0      1.120      outline.rst
2,750 x 1,719, Metal3 0.45  global      -0.285     -0.642    -0.290     n/a         0         n/a    1.119      outline.rst
same                        finish      -3.424     -254.9    -0.370     n/a         0         0      1.120      outline.rst
make signoff, fresh clone   sign-off    -3.424     -119.6    -0.370     n/a         0         0      1.120      full_signoff.rst
repair trial on that block  finish      -2.554     -39.39    -0.021     n/a         0         0      1.122      route_repair.rst
2nd pass, buf_16 chains     cts         stopped    n/a       n/a        n/a         n/a       n/a    n/a        second_pass.rst
2nd pass, buf_8 chains      cts         +0.133     0.000     +0.035     n/a         n/a       n/a    1.118      second_pass.rst
same, links as buf_4        cts         -0.016     -0.506    +0.031     n/a         n/a       n/a    1.120      second_pass.rst
2nd pass, Metal3 0.45       global      -9.416     n/a       -0.591     n/a         1,014     n/a    n/a        second_pass.rst
2nd pass, Metal3 0.20       global      -2.417     -79.64    -0.043     n/a         99        n/a    1.138      second_pass.rst
same tree, Metal3 0.10      global      -0.852     -3.209    +0.043     n/a         0         n/a    1.137      second_pass.rst
frozen RTL cff76ce          placement   +0.324     0.000     -0.177     n/a         n/a       n/a    1.025      second_routing.rst
same                        cts         +0.168     0.000     +0.041     n/a         n/a       n/a    1.119      second_routing.rst
same                        global      -0.451     -0.762    +0.025     n/a         0         n/a    1.133      second_routing.rst
same                        detailed    +0.149     0.000     -0.026     n/a         0         0      n/a        second_routing.rst
same, repaired              finish      +0.282     0.000     +0.045     n/a         0         0      1.136      second_routing.rst
same, sign-off run          sign-off    -0.629     -26.74    -0.253     n/a         0         0      1.136      second_routing.rst
closure trial, cff76ce      placement   +0.162     0.000     -0.190     +0.162      n/a       n/a    1.038      closure.rst
same                        cts         +0.162     0.000     +0.042     +0.042      n/a       n/a    1.129      closure.rst
same                        global      +0.079     0.000     -0.276     -0.268      0         n/a    1.139      closure.rst
ECO trial, routed cff76ce   finish      -1.722     -45.7     +0.045     n/a         0         0      n/a        eco_trial.rst
fresh clone, ccc5d99        placement   +0.162     0.000     -0.190     +0.162      n/a       n/a    1.038      closure.rst
same                        cts         +0.162     0.000     +0.042     +0.042      n/a       n/a    1.129      closure.rst
same                        global      +0.105     0.000     +0.039     +0.049      0         n/a    1.139      closure.rst
same                        detailed    -0.113     -0.182    -0.069     n/a         0         0      n/a        closure.rst
same, repaired twice        finish      +0.160     0.000     +0.060     +0.060      0         0      1.141      closure.rst
same, sign-off run          sign-off    +0.160     0.000     -0.052     -0.052      0         0      1.141      closure.rst
ECO on fresh-clone base     finish      -1.250     -24.42    +0.001     +0.001      0         0      1.143      eco_trial.rst
ECO order logic, same base  finish      +0.057     0.000     +0.060     n/a         0         0      n/a        eco_trial.rst
repair rounds, d19409a      finish      +0.180     0.000     +0.059     +0.059      0         0      1.141      closure.rst
same, three groups          sign-off    +0.180     0.000     +0.059     +0.059      0         0      1.141      closure.rst
fresh clone, 64df450        placement   +0.162     0.000     -0.190     +0.162      n/a       n/a    1.038      closure.rst
same                        cts         +0.162     0.000     +0.042     +0.042      n/a       n/a    1.129      closure.rst
same                        global      +0.063     0.000     +0.043     +0.050      0         n/a    1.139      closure.rst
same                        detailed    -0.295     -0.560    +0.004     n/a         0         0      n/a        closure.rst
same, three repair rounds   finish      +0.149     0.000     +0.062     +0.062      0         0      1.141      closure.rst
same, sign-off run          sign-off    +0.149     0.000     +0.062     +0.062      0         0      1.141      closure.rst
ECO order logic, 64df450    finish      -0.287     -1.248    +0.060     +0.060      0         0      n/a        eco_trial.rst
ECO repair probe, estimate  repair      +0.099     0.000     +0.061     n/a         n/a       n/a    n/a        eco_trial.rst
ECO, series buffers out     finish      +0.125     0.000     +0.059     +0.059      0         0      1.142      eco_trial.rst
same, sign-off run          sign-off    +0.125     0.000     +0.059     +0.059      0         0      1.142      eco_trial.rst
fresh clone, 21bfedb        placement   +0.162     0.000     -0.190     +0.162      n/a       n/a    1.038      closure.rst
same                        cts         +0.162     0.000     +0.042     +0.042      n/a       n/a    1.129      closure.rst
same                        global      +0.063     0.000     +0.043     +0.050      0         n/a    1.139      closure.rst
same                        detailed    -0.223     -0.430    +0.021     n/a         0         0      n/a        closure.rst
same, three repair rounds   finish      +0.120     0.000     +0.060     +0.060      0         0      1.141      closure.rst
same, sign-off run          sign-off    +0.120     0.000     +0.060     +0.060      0         0      1.141      closure.rst
release bars, base          sign-off    +0.149     0.000     +0.062     +0.062      0         0      1.141      closure.rst
release bars, ECO           sign-off    +0.125     0.000     +0.059     +0.059      0         0      1.142      eco_trial.rst
fresh clone, 52be66c        placement   +0.162     0.000     -0.190     +0.162      n/a       n/a    1.038      closure.rst
same                        cts         +0.162     0.000     +0.042     +0.042      n/a       n/a    1.129      closure.rst
same                        global      +0.063     0.000     +0.043     +0.050      0         n/a    1.139      closure.rst
same                        detailed    -0.182     -0.308    +0.019     n/a         0         0      n/a        closure.rst
same, three repair rounds   finish      +0.199     0.000     +0.059     +0.059      0         0      1.141      closure.rst
same, sign-off (slew miss)  sign-off    +0.199     0.000     +0.059     +0.059      0         0      1.141      closure.rst
ECO in that make            finish      +0.088     0.000     +0.059     +0.059      0         0      1.141      eco_trial.rst
same, sign-off (open net)   sign-off    +0.088     0.000     +0.059     +0.059      0         0      1.141      eco_trial.rst
slew repair, third round    finish      +0.199     0.000     +0.061     +0.061      0         0      1.141      closure.rst
same, sign-off run          sign-off    +0.199     0.000     +0.061     +0.061      0         0      1.141      closure.rst
ECO with guard, by hand     finish      +0.020     0.000     +0.060     +0.060      0         0      1.142      eco_trial.rst
same, sign-off run          sign-off    +0.020     0.000     +0.060     +0.060      0         0      1.142      eco_trial.rst
fresh clone, a903e83        placement   +0.162     0.000     -0.190     +0.162      n/a       n/a    1.038      closure.rst
same                        cts         +0.162     0.000     +0.042     +0.042      n/a       n/a    1.129      closure.rst
same                        global      +0.063     0.000     +0.043     +0.050      0         n/a    1.139      closure.rst
same                        detailed    -0.170     -0.342    +0.023     n/a         0         0      n/a        closure.rst
same, three repair rounds   finish      +0.234     0.000     +0.061     +0.063      0         0      1.141      closure.rst
same, sign-off (open net)   sign-off    +0.234     0.000     +0.061     +0.061      0         0      1.141      closure.rst
ECO in that make            finish      +0.052     0.000     +0.061     +0.063      0         0      1.142      eco_trial.rst
same, sign-off run          sign-off    +0.052     0.000     +0.061     +0.061      0         0      1.142      eco_trial.rst
release bars, ECO           sign-off    +0.052     0.000     +0.061     +0.061      0         0      1.142      closure.rst
guard, rounds 2-3 by hand   finish      +0.220     0.000     +0.061     +0.065      0         0      1.141      closure.rst
same, sign-off (record)     sign-off    +0.220     0.000     +0.061     +0.061      0         0      1.141      closure.rst
ECO on the guard base       finish      +0.001     0.000     +0.061     +0.063      0         0      1.142      eco_trial.rst
same, sign-off (record)     sign-off    +0.001     0.000     +0.061     +0.061      0         0      1.142      eco_trial.rst
ECO, rerouted nets' diodes  finish      +0.203     0.000     +0.054     +0.054      0         0      1.142      eco_trial.rst
same, sign-off (record)     sign-off    +0.203     0.000     +0.061     +0.058      0         0      1.142      eco_trial.rst
sixth fresh clone, bb3d2f3  finish      +0.113     0.000     +0.061     +0.065      0         0      1.141      closure.rst
same, sign-off run          sign-off    +0.113     0.000     +0.061     +0.061      0         0      1.141      closure.rst
ECO in that make            finish      +0.054     0.000     +0.061     +0.063      0         0      1.141      eco_trial.rst
same, sign-off run          sign-off    +0.054     0.000     +0.061     +0.061      0         0      1.141      eco_trial.rst
release bars, base          sign-off    +0.113     0.000     +0.061     +0.061      0         0      1.141      closure.rst
release bars, ECO           sign-off    +0.054     0.000     +0.061     +0.061      0         0      1.141      closure.rst
ECO trial, one round 0.10   finish      +0.034     0.000     +0.061     +0.065      0         0      1.141      release_1_0_1.rst
ECO trial, one round 0.20   finish      +0.084     0.000     +0.061     +0.064      0         0      1.141      release_1_0_1.rst
ECO trial, two rounds 0.20  finish      +0.113     0.000     +0.061     +0.064      0         0      1.141      release_1_0_1.rst
same, sign-off run          sign-off    +0.113     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
route repeats, release DB   detailed    n/a        n/a       n/a        n/a         0         0      n/a        release_1_0_1.rst
first 1.0.1 try, c7836e7    repair      -0.242     -0.503    +0.026     n/a         0         0      n/a        release_1_0_1.rst
its round 1 again, fixed    repair      +0.195     0.000     +0.061     n/a         0         0      n/a        release_1_0_1.rst
build A, e88c035            finish      +0.204     0.000     +0.061     +0.063      0         0      1.141      release_1_0_1.rst
same, sign-off run          sign-off    +0.204     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
ECO in that make            finish      +0.039     0.000     +0.061     +0.063      0         0      1.141      release_1_0_1.rst
same, sign-off run          sign-off    +0.039     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
release bars, base          sign-off    +0.204     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
release bars, ECO           sign-off    +0.039     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
build B, e88c035            finish      +0.204     0.000     +0.061     +0.063      0         0      1.141      release_1_0_1.rst
same, sign-off run          sign-off    +0.204     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
ECO in that make            finish      +0.039     0.000     +0.061     +0.063      0         0      1.141      release_1_0_1.rst
same, sign-off run          sign-off    +0.039     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
release bars, base          sign-off    +0.204     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
release bars, ECO           sign-off    +0.039     0.000     +0.061     +0.061      0         0      1.141      release_1_0_1.rst
spares, clock tree (kept)   cts         +0.106     0.000     +0.044     +0.044      n/a       n/a    1.154      spares_trial.rst
same, global route          global      +0.002     0.000     +0.001     +0.043      0         n/a    1.164      spares_trial.rst
first 1.1 try, e947180      repair      -0.077     -0.077    -0.044     n/a         0         0      n/a        release_1_1.rst
resumed on 3991fc1          finish      -0.501     -3.547    +0.061     +0.061      0         0      1.166      release_1_1.rst
probe, no channel groups    cts         +0.106     0.000     +0.044     +0.044      n/a       n/a    1.154      release_1_1.rst
probe, footprints held      cts         +0.103     0.000     +0.042     +0.044      n/a       n/a    1.152      release_1_1.rst
history channel 160 um      cts         +0.106     0.000     +0.044     +0.044      n/a       n/a    1.152      release_1_1.rst
same, global route          global      +0.192     0.000     -0.083     -0.083      0         n/a    1.161      release_1_1.rst
same, to GDS                finish      +0.260     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
160 um trial, sign-off run  sign-off    +0.260     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
release 1.1, f9972d3        finish      +0.260     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
same, sign-off run          sign-off    +0.260     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
ECO in that make            finish      +0.211     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
same, sign-off run          sign-off    +0.211     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
release bars, base          sign-off    +0.260     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
release bars, ECO           sign-off    +0.211     0.000     +0.061     +0.061      0         0      1.163      release_1_1.rst
first f1c6af8 try           global      stopped    n/a       n/a        n/a         n/a       n/a    n/a        reset_crossings.rst
f8231b7, outputs ANDed      placement   -1.425     -8.430    -0.189     +0.162      n/a       n/a    1.060      reset_crossings.rst
fcf9e04, own output regs    placement   +0.095     0.000     -0.191     +0.165      n/a       n/a    1.058      reset_crossings.rst
same                        cts         +0.126     0.000     +0.040     +0.048      n/a       n/a    1.149      reset_crossings.rst
same                        global      +0.112     0.000     -0.011     +0.052      0         n/a    1.157      reset_crossings.rst
same                        finish      +0.117     0.000     +0.060     +0.061      0         0      1.159      reset_crossings.rst
same, sign-off run          sign-off    +0.117     0.000     +0.061     n/a         0         0      1.159      reset_crossings.rst
same, clock-sink stage      finish      +0.117     0.000     +0.060     +0.061      0         0      1.159      reset_crossings.rst
same, sign-off run          sign-off    +0.117     0.000     +0.061     n/a         0         0      1.159      reset_crossings.rst
ECO on that base, 713b724   finish      -0.933     -35.10    +0.060     n/a         0         0      n/a        reset_crossings.rst
ECO trial 1, cell compares  finish      -1.165     -47.83    +0.060     n/a         0         0      n/a        reset_crossings.rst
ECO trial 2, late cells     finish      -0.141     -2.152    +0.060     n/a         0         0      n/a        reset_crossings.rst
ECO trial 3, margin 0.30    finish      -0.009     -0.009    +0.060     n/a         0         0      n/a        reset_crossings.rst
ECO trial 4, 954e995        finish      +0.117     0.000     +0.060     n/a         0         0      n/a        reset_crossings.rst
main build, c6471dc         finish      +0.117     0.000     +0.060     +0.061      0         0      1.159      reset_crossings.rst
same, sign-off run          sign-off    +0.117     0.000     +0.061     n/a         0         0      1.159      reset_crossings.rst
ECO in that make            finish      +0.117     0.000     +0.060     n/a         0         0      1.159      reset_crossings.rst
same, sign-off run          sign-off    +0.117     0.000     +0.060     n/a         0         0      1.159      reset_crossings.rst
release bars, base          sign-off    +0.117     0.000     +0.061     n/a         0         0      1.159      reset_crossings.rst
release bars, ECO           sign-off    +0.117     0.000     +0.060     n/a         0         0      1.159      reset_crossings.rst
==========================  ==========  =========  ========  =========  ==========  ========  =====  =========  ====================
