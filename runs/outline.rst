.. ============================================================================
.. outline.rst : run record, routed-area outline
.. ============================================================================

Routed-area outline
===================

Derivation
----------

The first routed database (record "First routing of the clock-tree database") held 1.125 mm2 of standard
cells without fill. With the macros' 1.333 mm2 the core at 52% is (1.333 + 1.125) / 0.52 = 4.727 mm2,
which at 1.6:1 is 2,750 by 1,719 um. The floorplan rounds that up to whole sites and rows. The same run
widened the pair channels from 100 to 120 um (record "Read capture at the macro pins").

Runs
----

``make grt`` at TRACK_ENTRIES 8 from synthesis, six threads to placement and eight after.

====================  ===========  ===========  ===========  ===========  ==========
Stage                 Setup WNS    Setup TNS    Hold WNS     Cell area    Overflow
                      slow (ns)    slow (ns)    fast (ns)    (mm2)
====================  ===========  ===========  ===========  ===========  ==========
placement             +0.050       0.000        -0.091       1.007        n/a
clock tree            +0.129       0.000        +0.041       1.104        n/a
global route          +0.001       0.000        -0.229       1.119        3
====================  ===========  ===========  ===========  ===========  ==========

Placement and clock tree use placement parasitics, global route its own. Before its repair, the global
route read setup WNS -3.159 ns and hold WNS -0.927 ns: the read capture cells of the calibration pairs
are clocked through the pair channel, which opens only at its east end, and the routed clock reached them
up to 1.2 ns later than the tree's estimate.

The global route ended with three gcells of horizontal overflow (capacity 20 to 22, usage one more), all
at the east end of the north FFT set's second pair channel, where the calibration write data from the
AXI registers passes west beside the FFT banks' read data. The flow stops there by design. The Metal3
adjustment was lowered from 0.50 to 0.45 for the next run.
