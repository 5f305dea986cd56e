Functional ECO on the signed-off base
=====================================

The ECO stage ran on the routed base of run signoff-pass3 (build/flow/6_final.odb of
the flow scripts of commit 82698e4), which it reads and leaves as it is. Each
figure below is the stage's own log line; sign-off's are from its report.

Run eco-route1: cone, placement and the first route
---------------------------------------------------

The cone step (77 s) found the same patch as on the unrouted copies (record
Functional ECO on unrouted copies)::

    [eco] endpoints: 24356 unchanged, 2 changed, 4 new, 0 only in the base
    [eco] attempt 1: 19 patched gates over 13 base nets, 0 of them not proved equal out of reset
    [eco] patch: 19 patched gates give 27 cells over 14 base nets, 8 of them for the late inputs
    [eco]   fill_rsp_ready: next state proved equal to the patched netlist
    [eco]   mask_cache.bank[0].memory.write: next state proved equal to the patched netlist
    [eco]   mask_cache.fill_wait_q[0]: next state proved equal to the patched netlist
    [eco]   mask_cache.fill_wait_q[1]: next state proved equal to the patched netlist
    [eco]   dead gate _105396_ (AOI21x1_ASAP7_75t_L)
    [eco] new flops go into chain 2 after mask_cache.staging\[0\].line_q\[136\]$_DFF_P_, ahead of fill_rsp_ready$_DFF_P_

Placement and route (eco/eco_route.tcl, 14 threads)::

    [eco] patch applied: 29 nets added, 46 nets change pins
    [eco] slow, patch placed: WNS -17.5 ps, TNS -32.5 ps, worst hold 13.4 ps
    [eco] fast, patch placed: WNS 0.0 ps, TNS 0.0 ps, worst hold -28.0 ps
    [eco] wires taken up on 76059 nets, 47 of them change pins
    [eco] global route: overflow 0
    [eco] 0 DRC markers, 0 of them on clock nets
    [eco] 30 cells added, 0 moved, 1 removed
    [eco] slow, routed, extracted: WNS -57.1 ps, TNS -168.0 ps, worst hold 11.0 ps
    [eco] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 8.2 ps
    [eco] tag SRAM to bank, setup at slow: slack 217.7 ps, to mask_cache.bank[7].memory.memory/ce_in
    [eco] tag SRAM to bank, hold at fast: slack 253.7 ps, to mask_cache.bank[1].memory.memory/ce_in

The detailed route took 53 minutes and peaked at 37.8 GB, with nothing large
beside it. The hold figure of the placed patch (-28.0 ps at FF on 658
endpoints) is the placement estimate of every base net, whose routed wires
it does not read; routed and extracted, hold is +8.2 ps at FF.

The ECO's two changed registers missed setup after routing:
``mask_cache.bank[0].memory.write`` by 57.1 ps and ``fill_rsp_ready`` by
53.1 ps. Their worst path starts at ``intake.lookup_accepted`` (a select with
about 400 loads, through three buffers to 61 loads), runs 17 base gates deep
and ends in the patch cell ``eco_cell_55``. The base's threshold-voltage
pass (flow/route_vt.tcl) swapped 96 cells and closed those paths, and left
one of the base's own::

    [vt] 96 cells swapped to another threshold voltage, no other change
    [vt] slow, routed, after setup swaps: WNS -0.8 ps, TNS -0.8 ps, worst hold 11.0 ps

That path runs from ``sample_crossbar.beat_rotate[3]`` to ``sample_data[102]``
(the rotate select of the base's worst paths; the re-route moved it from
+3.5 ps to -0.8 ps). Its gates were SLVT already, and the resizer does not
swap the flops at its ends, since SDF* is a don't-use cell of the flow.

Run eco-route2: flops at the ends of failing paths
--------------------------------------------------

eco/eco_vt.tcl runs the base's pass and then swaps each flop that launches or
captures a path still under the setup margin at SS to SLVT, where that raises
the endpoint's slack and keeps the worst hold::

    [vt] sample_crossbar.beat_rotate\[3\]$_SDFF_PN0_ to SLVT: sample_data[102]$_DFF_P_/D setup -0.8 to 9.5 ps, worst hold 8.2 to 8.2 ps
    [vt] sample_data\[102\]$_DFF_P_ to SLVT: sample_data[102]$_DFF_P_/D setup 9.5 to 12.9 ps, worst hold 8.2 to 8.2 ps
    [vt] routed, after flop swaps: 0 setup and 0 hold endpoints fail

Run eco-signoff1: the whole sign-off on that database
-----------------------------------------------------

SIGNOFF FAIL with 28 checks passed and electrical failed: setup +5.0 ps at
SS and hold +8.1 ps at FF, frozen passed (30 cells added, 0 moved, 1
removed, 99 resized, 37,521 nets rerouted), equiv passed. 30 pins were over
the 320 ps slew limit at every corner in both modes, up to 352.7 ps at SS and
367.1 ps at FF, all on ``net10043``: the output of ``place10043``
(BUFx10_ASAP7_75t_SL, 113 loads), one of the buffers of the crossbar's
rotate select ``beat_rotate[0]``. On the base's wires that net was under the
limit; the ECO's re-route lengthened it. The threshold-voltage pass can do
nothing there (the driver is SLVT already), so the ECO takes the base's
repair stage with new cells, which split such a net in the base.

Run eco-fix: repair with new cells and the second route
-------------------------------------------------------

The base's repair stage (flow/route_fix.tcl through eco/eco_fix.tcl, which
only prefixes the new names with ``eco_``, and flow/route_fix_apply.tcl) on
the database of run eco-route2, at the base's settings (3% slew margin,
10 ps hold margin at FF, 14 threads)::

    [fix] 0 register clock pins moved
    [fix] net10043: 57 of 113 loads of place10043 (BUFx10_ASAP7_75t_SL) moved behind slew_split_0 at 181.722 56.164
    [fix] changes listed in build/eco/6_5_fix_changes.txt: 46 cells added, 0 removed, 0 resized or swapped, 0 moved, 46 nets added, 0 removed, 194 pin connections; 91 nets to route again
    [fix] 377 changes made; 91 nets change; wires taken up on 76089 nets
    [fix] detailed route took 55 min
    [fix] 0 nets break antenna rules
    [fix] 0 DRC markers

(The log line names the split buffer as the base's stage writes it; in the
database it is ``eco_slew_split_019680``.) The 46 cells are the split buffer
(BUFx10_ASAP7_75t_SL) and 45 hold cells (HB4xp67_ASAP7_75t_L) for the
endpoints under 10 ps of hold at FF. The second threshold-voltage pass
found nothing to do::

    [vt] slow, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 14.1 ps
    [vt] fast, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 8.9 ps
    [vt] 0 swaps listed in build/eco/6_6_vt_swaps.txt

The final stage's report on the ECO's database::

    [final] slow clock: 10765 register pins, mean 437.8 ps, 395.7 to 489.9 ps (skew 94.2 ps); 13 SRAMs 317.1 to 354.2 ps, mean 107.1 ps ahead
    [final] 74609 cells, 10261 um2, 2230 SLVT (3.0%)
    [final] routed, extracted: 0 setup and 0 hold endpoints fail
    [final] tag SRAM to bank, setup at slow: slack 218.6 ps, to mask_cache.bank[7].memory.memory/ce_in
    [final] tag SRAM to bank, hold at fast: slack 252.2 ps, to mask_cache.bank[1].memory.memory/ce_in

No pin is over the slew limit at either corner by the flow's report.

Run eco-signoff2: the whole sign-off of the ECO revision
--------------------------------------------------------

signoff run signoff/sealane_tmu_eco.toml, whole, with --record (log in
eco-signoff2.log): SIGNOFF OPEN with 28 checks passed and only goals open,
on the clock-tree goals that the base misses too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-pass3)
     - ECO, first route (eco-signoff1)
     - ECO, after repair (eco-signoff2)
   * - setup at SS, hold at FF
     - +3.5, +7.6 ps
     - +5.0, +8.1 ps
     - +6.6, +8.9 ps
   * - pins over the slew limit
     - 0
     - 30 (net10043, up to 367.1 ps at FF)
     - 0 (worst 303.8 ps at SS)
   * - register skew, insertion at SS
     - 93.5, 437.3 ps
     - 97.8, 437.7 ps
     - 94.2, 437.8 ps
   * - port register skew at SS
     - 34.9 ps
     - 39.4 ps
     - 32.2 ps
   * - cells added, moved, removed, resized
     - none (the start)
     - 30, 0, 1, 99
     - 76, 0, 1, 99
   * - tag SRAM to bank: setup SS, hold FF (flow's report)
     - 219.9, 253.0 ps
     - 217.5, 251.7 ps
     - 218.6, 252.2 ps
   * - IR drop VDD, power
     - 2.42%, 105.9 mW
     - 2.42%, 105.8 mW
     - 2.43%, 105.8 mW

The ECO's own checks pass on its database (make eco-own-checks): scan shift
through the 16 chains with the new order (chain 2 holds 675 flops), the
four-state reset simulation on the patched RTL and the ECO netlist, the SLVT
share (3.0%) and the floorplan check. make views-eco and make check-views-eco
pass (each of the five planted faults caught).
