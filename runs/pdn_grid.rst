Power grid: Metal5 straps against the Metal1 rails
==================================================

The grid has Metal1 rails, Metal5 straps running east to west, TopMetal1 straps
running north to south, and a macro grid of Metal5 straps over every SRAM. The
rails reach TopMetal1 through via stacks at each crossing, since Metal1 and
Metal5 run in the same direction and never cross.

The first grid stopped in ``pdngen`` (``flow/pdn.tcl``) before any strap was
written::

    [WARNING PDN-0178] Remaining channel (1410.7200, 1269.8600) - (2035.6800, 1285.4200) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (1609.4400, 740.6600) - (3436.8000, 756.2200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Every reported channel lay under a Metal5 strap. A 2 um strap placed over a
rail blocks the via stack from that rail to TopMetal1 wherever they cross,
which leaves the whole rail unconnected. With the strap of the other net over
it (offset 18.9 um, VSS first) only VDD rails were cut. Moving each strap onto
a rail of its own net cut rails of both nets, so ``pdngen`` does not let a
stack pass through a parallel strap of the same net either.

Fix
---

The Metal5 core straps now lie midway between two rails (offset 1.89 um from
the core edge, pitch 75.6 um, 37.8 um from VSS to VDD). No rail is covered and
every rail gets its stacks.

=====================  ================================  ==================
Metal5 core straps     Strap over                        pdngen
=====================  ================================  ==================
offset 18.9 um         VDD rails (VSS straps)            PDN-0179, VDD
offset 7.56 um         rails of the strap's own net      PDN-0179, both
offset 1.89 um         no rail                           clean, 2 s
=====================  ================================  ==================

``check_power_grid`` then finds every shape of VDD and VSS connected, and the
floorplan check finds both grids on Metal1, Metal5 and TopMetal1 only, with the
supply pins on TopMetal1. Static IR drop has not been computed at this stage.
