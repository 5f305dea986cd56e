Clock tree and repair
=====================

The clock tree stage ran on the scan placement (run scan-place-24) with the
stage scripts of commit 1740ea5. It takes the 13 SRAM clock pins off the
clock net, builds the register tree with LVT buffers and the tree's wires
estimated on M5, balances the gated branches with pad buffers, and hangs
each SRAM group from a tap chosen to put it ahead of the registers, as
DR8 of the design review asks (about 50 ps at FF, about 100 ps at SS).

Tree
----

::

    [cts] 107 clock gates moved to their registers as ICGx4_ASAP7_75t_L
    [cts] before balance: 205 groups, means 225 to 388 ps, registers 225 to 396 ps at SS
    [cts] after balance: 347 pad buffers, registers 374 to 415 ps at SS
    [cts] slow clock: 10763 register pins, mean 391.6 ps, 375.4 to 416.6 ps (skew 41.2 ps); 13 SRAMs 269.7 to 297.3 ps, mean 104.6 ps ahead
    [cts] fast clock: 10763 register pins, mean 232.5 ps, 218.2 to 256.2 ps (skew 38.0 ps); 13 SRAMs 167.9 to 180.1 ps, mean 58.1 ps ahead

The first tree left the gated branches 160 ps apart (means 225 to 388 ps),
because the tree builder balances gated against free branches coarsely.
Pad buffers on the early branches brought the registers into 41 ps at SS.

Repair
------

Before repair, with propagated clocks at SS and FF together::

    [cts] slow, after the tree, before repair: WNS -105.5 ps, TNS -29870.8 ps, worst hold -62.9 ps
    [cts] fast, after the tree, before repair: WNS 0.0 ps, TNS 0.0 ps, worst hold -41.8 ps

After setup and hold repair at both corners::

    [cts] 76647 cells, 10146 um2, 831 SLVT (1.1%)
    [cts] slow, after the tree and repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 12.7 ps
    [cts] fast, after the tree and repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 8.0 ps

The stage added 13,194 cells to the 63,453 of the placement: clock and pad
buffers and the repair's setup and hold buffers together.

Hold cells
----------

A rerun at commit 82b13b1 freed the kit's HB hold cells (which the
platform's dont-use list bars) and cut the hold margin from 10 to 5 ps.
Repair then used 4,148 HB4xp67 cells in place of 10,523 BUFx2::

    [cts] 70271 cells, 9802 um2, 801 SLVT (1.1%)
    [cts] slow, after the tree and repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 8.0 ps
    [cts] fast, after the tree and repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 3.3 ps

=========================  ============  ============
Figure                     BUFx2 hold    HB hold
=========================  ============  ============
Cells                      76,647        70,271
Cell area (um2)            10,146        9,802
Worst hold at FF (ps)      +8.0          +3.3
SLVT                       831           801
=========================  ============  ============

Not checked
-----------

These figures come from the flow's own timing with estimated parasitics,
not from sign-off. Routing, extraction and the whole sign-off run have not
been done.
