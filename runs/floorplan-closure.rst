floorplan-closure
=================

Commit 0078f20 plus the changes below, in separate work folders at 4 to 6 threads. Each
variant ran the whole flow to GDS with the post-route ECO stage, then the sign-off command
with ``--only slack,electrical,clocks``. Electrical and clocks passed in every variant.

Cause
-----

The worst setup path of signoff-final ran from ``link_tx_ready`` through the link-side queue
count to ``u_link_tx.count[0]`` with 4 ps left. The path report showed the pin at x = 1854 um,
the first gates at x = 1486 um, an ``a22oi`` at x = 1116 um and the flop back at x = 1341 um.
The FIFO macros are 81.65 um narrower than the banks and stood flush east, so their pocket
faced the spine, and the placer spread the link logic along the whole 700 um FIFO channel.
Two weak gates drove 90 fF and 62 fF of wire on the way::

    1   89.6643    0.6058    0.6849    6.3688 ^ remap19248/Y (sg13g2_nand2_1)
    1   62.1968    0.8067    0.7431    7.4368 ^ _47154_/Y (sg13g2_nor2_1)
                                        0.0038   slack (MET)

The worst hold paths at the fast corner all ended on SRAM inputs (descriptor SRAM and bank 4).
The SRAM's own hold requirement sets them: 0.395 ns of library hold at the fast corner,
against a data path of 0.38 ns that the clock-tree repair had padded to its 0.1 ns margin.
Routing took back about 0.07 ns of that estimate. Flops elsewhere kept 0.16 ns or more.

The global route ended with 760 edges over the derated capacity (all with free tracks). The
congestion map below shows where: the FIFO channel (horizontal, the FIFO read data and the
``link_tx`` entries) and the 25 um east margin beside banks 2 to 4 (vertical, the pair
read buses ``u_stage.capture0`` to ``capture2``). The macros block Metal2 and Metal4, so the
read buses can run north only in the spine or in that margin.

Changes
-------

- The FIFO pair stands flush with the banks' west edge, so its pocket lies against the east
  pins and the link logic sits there. No region was needed: the placer put the logic into the
  pocket by itself.
- The flow constraints give the SRAM clock pins 0.1 ns more hold uncertainty, so the tree and
  the ECO repair their inputs with that margin. Sign-off's constraints are unchanged.
- The bank column stands 40 um inside the east core edge, with hard placement blockages in that
  lane beside the banks. Beside the FIFO pair the lane opens into the pocket.

Results
-------

Sign-off slack is the worst over the three modes, setup at the slow corner and hold at the
fast corner. Global route is the flow's global-route stage.

=========================  ===========  ==========  ===================  =================  =========
Variant                    Setup (ns)   Hold (ns)   Global route over    Global-route WNS   Router
=========================  ===========  ==========  ===================  =================  =========
signoff-final (no ECO)     +0.004       +0.027      767 edges            +0.25              0
0: commit 0078f20 (ECO)    +0.000       +0.091      760 edges            +0.25              0
c: SRAM hold margin        -0.098       +0.116      923 edges            +0.28              0
b: FIFO flush west         +0.211       +0.071      419 edges            +0.47              0
a: b and c                 +0.373       +0.076      596 edges            +0.57              0
d: a and a 20 um lane      +0.516       +0.086      431 edges            +0.48              0
e: a and a 40 um lane      +0.269       +0.110      75 edges             +0.68              0
=========================  ===========  ==========  ===================  =================  =========

Variant 0 shows that the ECO stage alone mends the SRAM holds (their worst is then 0.12 ns)
but not the link input, which kept 0.4 ps. Variant c shows how close that path was: a different
set of hold buffers moved it to -0.098 ns. Moving the FIFO pair removes the cause. In b to e the
link input path is no longer among the worst, and the worst setup path moves into the
scheduler (b, a), the FIFO read (d) and the ring crossing (e, ``u_ring.bus_address`` to
``u_ring.holding``, a bounded crossing). Variant e is kept: it meets both headroom aims
(+0.1 ns setup, +0.05 ns hold) with the lowest overflow, and its remaining hot spots are one
strip beside bank 3 and the spine mouth at the FIFO's west end.

.. image:: floorplan-closure-congestion-before.png
   :width: 45%

.. image:: floorplan-closure-congestion-after.png
   :width: 45%

Over-capacity gcell edges (yellow to red for one to eight tracks over) before (signoff-final
layout, 668 markers) and after (variant e, 69 markers), drawn by scripts/congestion_map.py
from the global router's congestion report.

Not checked in these variants: DRC, LVS, antennas, drop and the bench on the netlist. The
whole sign-off run of the kept layout is release-1.0.

Core SRAM clocks
----------------

The first whole sign-off run of variant e passed, but the project's clock-insertion script
failed on clk_core: flops and SRAMs together spread 0.608 ns (SRAMs from 1.311 ns, banks 2 and
3, to flops at 1.920 ns, the core-side pointer synchronizers in the FIFO pocket), against the
0.6 ns limit. The tree builder gives the SRAMs a tree of their own, which arrived early. The
clock-tree hook now gives each core SRAM that leads the latest core flop by more than 0.45 ns
(at the flow's estimate) a buffer of its own in front of its clock pin. Banks 0 to 3 got one.
With the flow's own extraction the spread is then 0.500 ns (1.295 to 1.796 ns). The figures of
the released layout are in release-1.0.
