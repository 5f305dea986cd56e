Functional ECO on unrouted copies of the base
=============================================

The ECO stage (eco/eco_cone.py and eco/eco_route.tcl, commit 193dc99) was
first run on copies of the base's clock-tree and global-route databases,
before the routed base existed (run eco-dev).

Cone
----

The patched RTL was synthesized with the flow's own script (52,853 cells,
10,765 flops; synthesis restructures the whole netlist, which the ECO does
not use). Comparing every register, SRAM, clock gate and port endpoint of
the base database with the patched netlist by random simulation, registers
matched by name, found two changed and two new registers::

    [eco]   changed reg:fill_rsp_ready/D
    [eco]   changed reg:mask_cache.bank[0].memory.write/D
    [eco]   new reg:mask_cache.fill_wait_q[0]/D
    [eco]   new reg:mask_cache.fill_wait_q[1]/D
    [eco] patch: 19 patched gates give 27 cells over 14 base nets, 8 of them for the late inputs
    [eco]   dead gate _105396_ (AOI21x1_ASAP7_75t_L)

Each base net that the patch reuses was proved by SAT to carry the same
logic out of reset, and each changed register's next state was proved equal
to the patched netlist's. With one wrong gate planted in the patch, that
proof reported ``DIFFERS`` and the stage stopped.

Results
-------

======================================  =========================================
Check                                   Result
======================================  =========================================
Cells added                             30 (2 flops, 27 patch cells, 1 hold
                                        buffer), against at most 150
Cells moved                             0, against at most 300
Cells removed                           1, the dead gate, listed under [frozen]
Bench on the patched RTL                15 of 15 runs, fill_burst among them
gatesim, equiv, rtl (ECO netlist)       pass (72 points of rtl on random cycles)
Scan shift simulation, 16 chains        pass, chain 2 now 675 flops
Incremental global route                47 nets, overflow 0
======================================  =========================================

Not checked
-----------

No copy was routed in detail, so these runs give no extracted timing, DRC
or sign-off of the ECO revision. The timing figures of the placed copy
(-9.1 ps on the changed registers against -9.2 ps of the base in the same
estimate) rest on placement estimates only.
