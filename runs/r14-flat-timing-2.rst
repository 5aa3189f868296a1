R26: flat timing of the recovered engine
========================================

``make flat-timing`` on the routed top of R25 and the routed tile of R23: both
netlists linked, the top's parasitics and the tile's under each of the eight
instance paths, each mode at the slow and the fast corner, with the committed
constraints of that mode. About four minutes for all six.

==============  ==============  ==============
mode, corner    setup WNS (ps)  hold WNS (ps)
==============  ==============  ==============
func, SS        -110.2          +8.8
func, FF        +115.9          +0.8
capture, SS     -110.2          +8.8
capture, FF     +119.4          +0.8
shift, SS       +3,916.6        -106.9
shift, FF       +4,370.7        -86.0
==============  ==============  ==============

Against R20 (on R19's top and R16's tile): functional setup -199.9 to -110.2 ps,
functional hold at FF -8.0 to +0.8 ps, shift hold -811 to -106.9 ps.

The functional misses are the top's own ends from ``res_ready`` into the result
registers, 16.6 ps worse flat than in the top's own report (-93.6 ps): flat,
the mean clock arrival from which the port budgets count takes in the tiles'
80,000 registers, not only the top's. The worst APB crossing into the
scheduler (``cfg_head``) misses its 680 ps bound by 11.3 ps.

The shift-mode hold misses are the 16 paths from the ``scan_in`` ports into
the top's first scan flops. The flow repairs hold with the functional
constraints, where the scan inputs are not timed, so no hold cell was placed
on them; the data-pin crossings of R20 are gone with the shift exceptions.
The 4 to 6 ps by which hold inside a tile can be worse flat than alone left
+0.8 ps at FF.
