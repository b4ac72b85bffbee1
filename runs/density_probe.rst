.. ============================================================================
.. density_probe.rst : run record, the kit's density rules on the final GDS
.. ============================================================================

Density rules on the final GDS
==============================

This record gives the result of the kit's density rule deck on the base's final GDS. The sign-off
command's drc runs the kit's main and extra rules without the density rules, which are optional there,
and the block draws no metal fill, so no earlier run had read them.

Run
---

The kit's KLayout DRC runner with the density rules only (``run_drc.py --density_only
--density_thr=4 --topcell=ruidoso``) on the final GDS of the second fresh-clone build (64df450, runs
record "Closure of the sign-off misses by class", section 10), on its own four threads while another
build used the rest of the machine. It took 31 minutes. The GDS has no prBoundary, so the deck took the
layout's extent, 4,827,922 um2, as the chip area.

Result
------

The run ended with violations of 13 rules. The global densities that the deck printed:

============  ===========  ============  ==========
Layer         Density (%)  Minimum (%)   Maximum (%)
============  ===========  ============  ==========
Activ         29.08        35.00         55.00
GatPoly       19.93        15.00
Metal1        23.93        35.00         60.00
Metal2        15.62        35.00         60.00
Metal3        22.29        35.00         60.00
Metal4        17.62        35.00         60.00
Metal5         6.16        35.00         60.00
TopMetal1     13.01        25.00         70.00
TopMetal2      0.00        25.00         70.00
============  ===========  ============  ==========

Markers by rule: the global minima AFil.g, M1.j to M5.j, TM1.c and TM2.c (one each), and the windowed
rules M1Fil.h (15), M2Fil.h (24), M3Fil.h (16), M4Fil.h (22) and M5Fil.h (24).

Reading
-------

Every layer from Activ to TopMetal2 lies under its minimum, since the flow places only filler cells
and draws no metal or active fill; GatPoly, which the cells alone give, passes. The block cannot meet
the global minima alone: TopMetal2 is the chip's by the integration notes, and the chip's fill, drawn
over the whole die, decides the global and windowed densities. The block leaves that fill to the chip
(doc/integration.rst). No fill was tried here; the effect of metal fill on the block's timing was not
estimated. The ECO revision's GDS was not run; it differs from the base only in a few hundred cells
and their wires.

Release 1.1
-----------

The same runner and options (``run_drc.py --density_only --density_thr=4 --topcell=ruidoso``) on the
base's final GDS of the release 1.1 build (the fresh-clone ``make signoff`` of f9972d3, runs record
"Towards release 1.1", section 9), started once that build's base lane had ended, beside its ECO lane
and release bars. It took 23 minutes and ended with violations of the same 13 rules:

============  ===========  ============  ==========
Layer         Density (%)  Minimum (%)   Maximum (%)
============  ===========  ============  ==========
Activ         29.15        35.00         55.00
GatPoly       19.84        15.00
Metal1        24.06        35.00         60.00
Metal2        15.60        35.00         60.00
Metal3        22.17        35.00         60.00
Metal4        17.69        35.00         60.00
Metal5         6.17        35.00         60.00
TopMetal1     13.01        25.00         70.00
TopMetal2      0.00        25.00         70.00
============  ===========  ============  ==========

Markers by rule: the global minima AFil.g, M1.j to M5.j, TM1.c and TM2.c (one each), and the windowed
rules M1Fil.h (15), M2Fil.h (24), M3Fil.h (17), M4Fil.h (22) and M5Fil.h (24); against 64df450's GDS
only M3Fil.h changed (16 to 17), and the global densities differ by at most 0.13 points (Metal1). The
reading above stands. The ECO revision's GDS was not run.
