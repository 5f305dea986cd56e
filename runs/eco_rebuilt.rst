Functional ECO on the rebuilt base
==================================

The ECO's stages on the base of run signoff-pass7 (the third pass's clock
tree, with the repair stage that leaves the routed wires standing), from
``make eco-flow`` with the ECO scripts of the commits named below. The run
names are eco7-*. Figures are the tools' own log lines unless marked as
sign-off's.

Cone (run eco7-cone1, then eco7-cone2 after commit 689b006)
-----------------------------------------------------------

The first run stopped before any change::

    [eco] endpoints: 22416 unchanged, 1942 changed, 4 new, 351 only in the base
    the patched netlist drops endpoints of the base; the ECO only adds registers

The 351 endpoints only in the base are the CLK, ENA and SE pins of the 117
clock-gate copies that the third pass's tree stage made; the 1,942 changed
ones are the CLK pins of the registers on those copies. The cone script now
reads each copy as its original where its clock, enable and scan-enable
inputs have the original's patterns, and stops on any copy that does not::

    [eco] 117 clock gate copies read as their originals
    [eco] endpoints: 24356 unchanged, 2 changed, 4 new, 0 only in the base
    [eco] attempt 1: 19 patched gates over 13 base nets, 0 of them not proved equal out of reset
    [eco] patch: 19 patched gates give 27 cells over 14 base nets, 8 of them for the late inputs
    [eco] 2 flops and 27 patch cells added, 1 dead gates removed

Placement and route (runs eco7-route1, eco7-route2; commit 909eab0)
-------------------------------------------------------------------

The first run stopped in the patch's hold repair::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'mask_cache.fill_wait_q\[1\]$_SDFF_PP0_/QN'.

The new flops join scan chain 2 ahead of
``mask_cache.staging[0].line_q[136]``, whose SI pin read -14.8 ps of hold at
FF once the patch was placed. That base flop was held, and the resizer puts
a hold cell only before loads that it may touch. The stage now frees the
base flops that the new flops drive for the hold repair alone and stops if
one changes master or place::

    [eco] mask_cache.staging\[0\].line_q\[136\]$_DFF_P_ freed for the hold repair: SI on eco_net_2
    [eco] wires taken up on 74689 nets, 49 of them change pins
    [eco] global route: overflow 0
    [eco] 0 DRC markers, 0 of them on clock nets
    [eco] 32 cells added, 0 moved, 1 removed
    [eco] slow clock: 10765 register pins, mean 327.0 ps, 304.0 to 351.6 ps (skew 47.6 ps)
    [eco] slow, routed, extracted: WNS -26.2 ps, TNS -56.6 ps, worst hold 4.2 ps
    [eco] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.8 ps

The detailed route took about 58 minutes at 14 threads, with a peak of
about 35 GB.

Threshold-voltage pass (runs eco7-vt1, eco7-vt2; commits c225cd2, 537ce10)
--------------------------------------------------------------------------

The pass's swaps took setup at SS from -26.2 to -2.8 ps, and then OpenSTA
stopped twice with an assertion in ``sta::Path::prevArc`` while the pass read
the hold paths' points (``Assertion '__n < this->size()' failed``). A probe
that read the same paths' points without looking up anything else did not
stop, with or without the swaps, at 4 and at 14 threads; the same script
with one trace line per path stopped at the hold path to the ECO's
``mask_cache.fill_wait_q[0]``. The pass had read each pin's setup slack
while it still held the paths. It now reads every path's pins first, then
their cells and setup slacks; on the base it lists the same 205 swaps and
the database it writes is the same file (equal sha256).

After it, two rotate-select paths of the crossbar stayed at -2.8 ps at SS,
every cell on them already SLVT, where the base had +5.7 ps: the ECO's
route of every net moved them.

Repair with new cells (run eco7-fix; commit efeec1f)
----------------------------------------------------

The repair stage now sizes up cells of paths that the swaps leave under 0 at
SS, to the global-route stage's 10 ps margin, and with that a route comes,
so the hold cells come too, at the ECO's 5 ps margin::

    [fix] worst setup -2.8 ps at SS: 115 cells sized up
    [fix] worst hold 2.8 ps, 0 clock pins moved, 0 nets split, 115 cells sized: hold cells at a 5 ps margin
    [fix] changes listed in build/eco/6_5_fix_changes.txt: 2 cells added, 0 removed, 115 resized or swapped, 2 moved, 2 nets added, 0 removed, 6 pin connections; 68 nets to route again
    [fix] detailed route took 55 min
    [fix] 0 DRC markers

Of the 115, 97 are threshold-voltage swaps and 18 change drive:
``place10043`` (BUFx10 to BUFx12f), ``_063453_`` and ``_067236_`` on the
rotate-select path of the first report, ``_100192_`` (INVx2 to INVx3) on the
path from ``intake.lookup_accepted`` to the bank write grant, and 14 more
AO21, AO22, AND2, NOR2 and BUF cells. Two of them, ``_057894_`` and
``_100192_``, moved to a legal site for their larger outline, and the
[frozen] table's except list names them. The second threshold-voltage pass
made 3 swaps::

    [vt] slow, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 8.1 ps
    [vt] fast, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 6.4 ps
    [final] slow clock: 10765 register pins, mean 326.9 ps, 304.9 to 350.1 ps (skew 45.2 ps)
    [final] tag SRAM to bank, setup at slow: slack 211.3 ps, to mask_cache.bank[7].memory.memory/ce_in
    [final] tag SRAM to bank, hold at fast: slack 254.9 ps, to mask_cache.bank[1].memory.memory/ce_in

Run eco7-signoff: the whole sign-off of the ECO revision
--------------------------------------------------------

signoff run signoff/sealane_tmu_eco.toml, whole, with --record, on commit
909eab0's ECO scripts with efeec1f's repair stage and the except list of
155958f (log in eco-signoff7.log): SIGNOFF PASS, 29 checks passed, in 19
minutes at -j 8.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - Base (signoff-pass7)
     - ECO (eco-signoff7)
   * - setup at SS; hold, worst corner
     - +5.7 ps; +3.2 ps at FF
     - +7.2 ps; +5.2 ps at TT (+6.4 ps at FF)
   * - worst setup path at SS
     - beat_rotate[0] to sample_data[55]
     - intake.lookup_accepted to fill_rsp_ready
   * - register skew, insertion at SS
     - 47.4, 326.9 ps
     - 45.2, 326.9 ps
   * - port register skew at SS
     - 20.0 ps
     - 18.9 ps
   * - worst clock-pin slew at TT
     - 38.9 ps
     - 41.0 ps
   * - cells added, moved, removed, resized
     - none (the start)
     - 34, 2, 1, 128
   * - nets whose wires differ from the base's
     - none (the start)
     - 37,079
   * - tag SRAM to bank: setup SS, hold FF (flow's report)
     - 215.6, 253.2 ps
     - 211.3, 254.9 ps
   * - IR drop VDD, VSS; power at TT
     - 2.39%, 0.96%; 108.35 mW
     - 2.40%, 0.96%; 108.26 mW
   * - SLVT cells
     - 4,818 of 73,116 (6.6%)
     - 4,939 of 73,149 (6.8%)

The frozen check passed with 0 changes to placement, clock tree, ports,
pins, pin order, outline, V7, M8, V8 and M9 beyond the five objects of its
except list, each of which matched a change. The equiv check proved all 777
outputs and 10,765 registers' next states, clocks and resets, and 1,734
macro inputs, equal to the netlist synthesized from the patched RTL, with
``scan_en`` at 0 and the 16 scan outputs left out. The rtl check proved
11,038 of 11,110 register compare points against the patched RTL; 72 rest
on 64 random runs of 20,000 cycles with no difference. The patched bench
passed on the RTL and in gatesim on both netlists.

The mutants check passed its bars with 27 of 30 and 17 of 20 control
mutants caught. Five survivors are the base's (the specification's section
Verification gives each reason); the sixth is new in the patched mask
cache: ``l_valid_q & ~l_advance`` held at 0 in ``l_valid_next``
(mutants.csv row 108), which feeds only the write grant's test of whether a
read needs the banks in the next cycle. No run of the patched bench sees
it. Worked out later from the RTL (document Functional ECO, section
Equivalence), it changes no output: the test decides the grant only while a
line stays in staging, and that line's own lookup is then still queued, so
the queue is not empty and the term counts for nothing. No tool has proved
this.

The ECO stage's own proof covers less: the 13 base nets at which the walk
back through each changed register's cone stopped (by SAT, out of reset),
and the next state of the four changed or new registers with the patch in
the base.

The tag-to-bank path, whose enable and address select the ECO changes, kept
211.3 ps of setup at SS and 254.9 ps of hold at FF, so no cell on it was
sized for it; it lost 4.3 ps of setup to the ECO.

DRC draws (runs drc-pass7-seed2, drc-eco7-seed2)
------------------------------------------------

The drc check alone with seed 2 passed on the base of signoff-pass7 and on
the ECO of eco-signoff7, with no marker outside the stock rules. With each
whole run's default draw, the two draws read 174 of the L's 432 windows on
the base (seed 2 added 58) and 175 on the ECO (59), by scripts/drc_windows.py
on the runs' drc folders.

The ECO's own checks passed on its database (make eco-own-checks): scan shift
through the 16 chains with the new order (chain 2 holds 675 flops), the
four-state reset simulation on the patched RTL and the ECO netlist, SLVT
6.8% of 73,149 cells, and the floorplan check's 10 items. make views-eco and
make check-views-eco passed (11 checks, each of the five planted faults
caught).
