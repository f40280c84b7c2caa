# Ormer-VMU

Ormer-VMU is the vector memory unit of a vector-thread core: four lanes and a
vector command port share a 32 KB write-back data cache of four banks behind
one AXI4 port with 128-bit data. It is built in ASAP7 for 850 MHz (`clk`,
1.176 ns) with an APB register port on `apb_clk` (10 ns). The top
`ormer_vmu` holds four copies of the bank partition `vmu_bank` and one access
partition `vmu_access`.

The specification is *Ormer-VMU implementation plan* (doc/), with the port
and register description, the design review table, the protocol models,
integration notes and the sign-off description beside it. Run records are in
runs/.

![ormer_vmu routed, with the access partition on the west side, the crossbar column, the four banks around the spine and the east column](runs/ormer_vmu-routed.png)

The routed top above and the routed bank and access partition
(runs/vmu_bank-routed.png, runs/vmu_access-routed.png) are the flow's
pictures of main's layouts (runs bank-12, access-14 and top-12, edaca25);
the bank's were drawn for release 1.3 (run bank-10, 3e489d0), whose bank
layout is main's (GDS digest below). The placed pictures beside them come
from the same builds; the spare groups show as small blocks of cells in the
columns, the spine and the strips of the top. The changed top of release
1.2.1 (run eco-1) is runs/ormer_vmu-metal1-routed.png.

## Main: the next base and the 1 GHz record

Main holds the next base, unreleased. Its ID reads 32'h564D_0200
(base-layer revision 2), so that a metal-only change on it can't read
1.2.1's 32'h564D_0101; the interface lists every ID with its release, base
and grades (doc/interface.rst, section Registers). The `clk` period is now a
setting of the speed grade: the constraints read `CLK_PERIOD_PS`, which the
build takes from flow/settings/grade.mk (1176) and each sign-off
configuration gives as a mode variable. signoff/NAME.toml times 850 MHz and
signoff/NAME_1ghz.toml 1 GHz, both over the implementation part in
signoff/NAME.common.toml, and the 1 GHz runs use a design description that
make generates from designs/NAME.json with the clock and every bench run at
1.000 ns.

Main's layouts are signed off at 850 MHz by runs bank-12, access-14 and
top-12, all SIGNOFF PASS, at edaca25 (figures below; the access partition
and the top signed off with `--record`, so runs/signoff.csv holds their
figures). In them:

- The access partition and the top take the reset at the fourth `clk`
  edge after the pin falls, so no port takes a transfer while the logic
  behind it is in reset. The banks take it at the fifth from their own
  reset register, and the initialization takes 71 cycles.
- The `clk` side serves no APB request while `apb_rst_n` is low (a
  two-stage synchronizer and one more register), so an APB side that
  powers up with a request can't start an access.
- The register crossing's acknowledge has no `rst_n` reset, so an access
  that the APB side may be completing is never served again and its read
  data stays still while it is captured.
- The hand-off constraints are resolved for each mode and corner
  (`LEVEL_func_SS.sdc` to `LEVEL_shift_FF.sdc`) from the sign-off run's
  database and parasitics, so every port delay counts from the register
  that sign-off takes. This step runs in openroad, because the
  place-and-route tool's timer picks another register among near ties
  (tools/README.rst).
- The top's timing ECO keeps 20 ps of hold margin, because flat timing
  counts the top's inputs from a reference 9.4 ps earlier at FF than the
  top's own.

The bench's `reset` run and the four-state check (`make xcheck`, four
runs) hold a test for each of the first three points; the run record
runs/2026-12-25-reset-crossing.rst gives their results. The bank's GDS
digest is that of 1.3 (`1e17f59e...`).

| Target (850 MHz, main) | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs bank-12, access-14, top-12 |
| Setup WNS, both modes, SS | >= 0 | +67.3 ps | +32.4 ps | +93.4 ps | sign-off, runs/signoff.csv |
| Hold WNS, both modes, FF | >= 0 | +6.4 ps | +8.2 ps | +16.0 ps | sign-off, runs/signoff.csv |
| Starting utilization, spares counted | 53%, 58% (within 1 point) | 53.0% | 58.0% | | `make checks` |
| Spare groups, reach (routed) | a complete group within 25 um | 45, 21.0 um | 41, 19.1 um | 174, 19.4 um | `make spares-routed` |
| Die area | 12,600 to 13,150; at most 8,170; at most 91,000 um2 | 12,958 um2 | 8,168 um2 | 89,658 um2 | sign-off goals |
| Static IR drop, worse rail | 1% (partitions), 2% (top) | 0.22% | 0.18% | 1.03% | sign-off |
| Power (TT, workload) | | 18.7 mW | 5.8 mW | 86.5 mW | sign-off |
| Synthesized cells | 40,000, 40,000, 26,000 | 21,130 | 27,019 | 18,166 (top logic) | sign-off |
| Cell area (core utilization) | | 4,578 um2 (60.5%) | 6,075 um2 (76.3%) | 4,044 um2 (72.2%) | sign-off |
| SLVT share of cells | 32% | 4.5% | 10.4% | 7.0% | `make checks` |
| Skew at partition ports, SS | 58.8 ps | 13.1 ps | 13.0 ps | | `make port-skew` |
| Load hit latency | 11 cycles | | | 9 | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | | | 6 | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | | | 27 | bench, `FIGURE vload128_cycles` |
| Initialization after `rst_n` | | | | 71 cycles | bench, `FIGURE init_cycles` |
| Flat timing, func SS setup | >= 0 | | | +69.8 ps | `make flat-timing` |
| Flat timing, func FF hold | >= 0 | | | +5.4 ps | `make flat-timing` |
| Port budgets against flat timing | outside within budget, slack >= 0 | 16 groups | 11 groups | | `make port-budget`, both modes |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 17 chains pass | `make scan-shift` |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 100%, 90% | sign-off |

Flat timing passes in `shift` too, and the port budgets, scan shift, port
skew, spare reach and the floorplan, scan and Vt checks ran on the layouts
and parasitics of these runs and pass in both modes at SS and FF.
`make handoff` collects 63 files, and `make handoff-try` times the
top from them alone at +93.3 / +15.7 ps (func, SS setup / FF hold) against
sign-off's +93.4 / +16.0 ps, with the same reference register in every
mode and corner, reading 32 files from the kit and none from elsewhere. CI
(`.ci/run`, empty `HOME`) passed all nine steps on a clean clone of 33b4533
in 1,460 s, with the four four-state runs in its `xcheck` step.

The 1 GHz timing record of the layouts before that change (runs bank-11,
access-13 and top-11, b8cb5ff; runs/2026-12-24-timing-1ghz.rst,
`make grade-record-1ghz`) finds them 105.9 ps short in the bank, 96.3 ps in
the access partition, 73.1 ps at the top alone and 106.2 ps flat, with
hold unchanged. The worst classes are the tag SRAM through the compare into
the pending-write enables, the access partition's return select, the lane
and AXI4 inputs and the grant loops. Seven port groups can't fit their
budgets in both grades without a change. The plan's section 1 GHz speed
grade gives each fix at its cause; none is made yet. The bank at 1 GHz
draws 21.8 mW on its workload at 1.000 ns. CI (`.ci/run`) passed all nine
steps on a clean clone of 9210bf6 in 969 s.

### Bench for the retiming

Before the RTL changes of the 1 GHz grade, the top bench gained a twelfth
run, `+test=pipeline`, with 28 named tests of the behaviour they touch: the
pending-write and replay tables (two stores in a row to one row, a store
then a load of its row, a store then the flush marker, replays with younger
requests behind them, a store merging into a refill), the returns, the lane
ports at full rate and through reset, `wready` and R stalls, and the grants
of both crossbars. Each test checks at the ports that its case formed. Five
more tests went into older runs. All pass on main's RTL in both simulators,
so no test is listed as a miss. The bench description (tb/README.rst) gives
the cases that the ports can reach only in a nearby form.

On seven draws of the mutant check the survivors fell from 38 to 18, and
every draw now meets both bars (seeds 4 and 5 did not); each survivor left
is argued equivalent or is a counter bit out of reach. Line and branch
coverage stay at 99.75% and 99.70%. The pipeline model now holds the staged
entry and found that its near match and forward must count a reserved entry
only once the compare keeps it; the plan says so now. A review of the tests
(design review rows R66 to R74) led to the latency-independent checks and
the other fixes in the run. Each test now runs in a process of its own,
which brought the sign-off simulator's build of the bench from over 25
minutes to under 2. The record is runs/2026-12-24-bench-retiming.rst. CI
(`.ci/run`) passed all nine steps on a clean clone of 4f3a1e6 in 1,446 s,
with the default mutant draw at 30 of 30 and 18 of 20 and coverage
unchanged.

## Release 1.3

Release 1.3 takes power and area back at the same function, clock, outline
and targets (*Ormer-VMU implementation plan*, section Power and area
recovery). The power record of release 1.2 (runs/2026-12-24-power-1.2.rst)
found 54.9 mW of the unit's 132.5 mW in the clock pins of the 24 bank
SRAMs, which ran every cycle while the bank workload enables a macro in 13%
to 23% of them. Each SRAM wrapper now gates the macro's clock with its chip
enable, the only RTL change. The flow orders the scan chains from the latest
clock leaf to the earliest, pads no hold end that already meets its margin,
turns off the router's crosstalk buffering on nets into and over hardened
blocks, builds larger clock clusters, and keeps the best of four synthesis
orders. The access partition's lane minimum follows the arrivals that flat
timing measures (-25 to -18 ps). The record of the change is
runs/2026-12-24-power-area-1.3.rst.

| Figure | 1.2 | 1.3 target | 1.3 | Source |
|---|---|---|---|---|
| Unit power (`ormer_vmu`, TT, workload) | 132.5 mW | at most 119.0 mW | 86.4 mW | run top-10, sign-off goal |
| Power of the bank and the access partition | 30.0 / 6.2 mW | neither higher | 18.7 / 5.9 mW | runs bank-10, access-12, goals |
| Access hold cells | 5,137 | at most 2,570 | 2,451 | `make clock-report` |
| Setup WNS at SS (bank / access / top) | +65.2 / +5.5 / +55.8 ps | at least +20 ps | +67.3 / +38.2 / +102.2 ps | sign-off goals |
| Cell area (bank / access / top logic) | 4,643 / 6,334 / 5,296 um2 | none larger | 4,578 / 6,126 / 4,029 um2 | sign-off goals |
| Flat timing func SS setup, FF hold | +68.1 / +11.1 ps | at least 0 both; shift passes | +69.8 / +4.0 ps, shift passes | `make flat-timing` |

Every other target holds as in 1.2, in the table below. The ID register
still reads 32'h564D_0100, as the bench expects, so software can't tell 1.3
from 1.2 by it (doc/interface.rst, section Registers). The figures come from
runs bank-10, access-12 and top-10, signed off from one checkout with the
layouts of 94d432b, the partitions first
(runs/2026-12-24-signoff-1.3-excerpt.txt). Release 1.3 is 3e489d0: `make
signoff` with `SIGNOFF_ARGS=--release` on a clean clone of that commit, with
an empty `HOME`, rebuilt every level and passed all ten steps in 4,792 s
with SIGNOFF PASS on every level and nothing pending; its netlists and GDS
equal those of the runs above (runs/2026-12-24-release-1.3.rst). CI
(`.ci/run`) passed all nine steps on a clean clone of 3e489d0 in 873 s.

| Target | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs bank-10, access-12, top-10 |
| Setup WNS, both modes, SS | >= 0 | +67.3 ps | +38.2 ps | +102.2 ps | sign-off, runs/signoff.csv |
| Hold WNS, both modes, FF | >= 0 | +6.4 ps | +8.8 ps | +8.8 ps | sign-off, runs/signoff.csv |
| Starting utilization, spares counted | 53%, 58% (within 1 point) | 53.0% | 58.7% | | `make checks` |
| Spare groups, reach (routed) | a complete group within 25 um | 45, 21.0 um | 40, 19.1 um | 171, 18.5 um | `make spares-routed` |
| Die area | 12,600 to 13,150; at most 8,170; at most 91,000 um2 | 12,958 um2 | 8,168 um2 | 89,658 um2 | sign-off goals |
| Static IR drop, worse rail | 1% (partitions), 2% (top) | 0.22% | 0.17% | 1.03% | sign-off |
| Power (TT, workload) | | 18.7 mW | 5.9 mW | 86.4 mW | sign-off |
| Synthesized cells | 40,000, 40,000, 26,000 | 21,130 | 27,813 | 18,155 (top logic) | sign-off |
| Cell area (core utilization) | | 4,578 um2 (60.5%) | 6,126 um2 (77.0%) | 4,029 um2 (72.2%) | sign-off |
| SLVT share of cells | 32% | 4.5% | 10.3% | 7.1% | `make checks` |
| Skew at partition ports, SS | 58.8 ps | 13.1 ps | 13.0 ps | | `make port-skew` |
| Load hit latency | 11 cycles | | | 9 | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | | | 6 | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | | | 27 | bench, `FIGURE vload128_cycles` |
| Initialization after `rst_n` | | | | 71 cycles | bench, `FIGURE init_cycles` |
| Flat timing, func SS setup | >= 0 | | | +69.8 ps | `make flat-timing` |
| Flat timing, func FF hold | >= 0 | | | +4.0 ps | `make flat-timing` |
| Port budgets against flat timing | outside within budget, slack >= 0 | 16 groups | 11 groups | | `make port-budget`, both modes |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 17 chains pass | `make scan-shift` |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 100%, 90% | sign-off |

Flat timing, the port budgets, the scan shift, port skew, the spare reach
and the floorplan, scan and Vt checks ran on the layouts and parasitics of
those sign-off runs, and pass in both modes at SS and FF. `make handoff`
collects 51 files, and `make handoff-try` times the top from that folder
alone at +102.6 ps of setup (SS) and +10.1 ps of hold (FF) in `func`,
reading 32 files from the kit and none from elsewhere (doc/integration.rst,
section Hand-off views).

## Release 1.2.1

Release 1.2.1 (3e79f99) is the first metal-only change, on the base of
release 1.2: the ID register reads 32'h564D_0101, its metal revision set to
1. The RTL and bench change is a patch in eco/metal1, and the change in the
layout is the list eco/metal1/changes.eco, which the stage `9_metal_eco`
builds from four spare cells of the routed top and routes in metal alone.
The list names instances of the 1.2 base, so 1.2.1 is rebuilt from its own
commit: `make signoff` on a checkout of 3e79f99 builds the base, checks its
GDS against the digests of release 1.2 and signs the change off with
signoff/ormer_vmu_metal1.toml. On that run (eco-1) the change passed with 0
cells added, removed, resized or moved, 12 nets rerouted and flat timing at
+67.0 / +11.1 ps (runs/2026-12-24-metal1-1.2.1.rst,
runs/2026-12-24-release-1.2.1.rst). The stage stays in the flow for a
change on a later base, which has none yet. eco/metal1 and its
configuration stay in the tree outside the build and CI (`ECOS` is empty
on main); they run at 3e79f99, and main's layouts don't use them.

## Earlier releases

Each release is rebuilt by `make signoff` on a checkout of its commit.

| Release | Commit | What it added | Record |
|---|---|---|---|
| 1.2.1 | 3e79f99 | metal-only change of the ID on the 1.2 base | runs/2026-12-24-release-1.2.1.rst |
| 1.2 | 5b721f3 | spare cells at every level, for metal-only changes | runs/2026-12-24-release-1.2.rst |
| 1.1 | 82222f5 | port budgets true to the assembled top | runs/2026-12-23-release-1.1.rst |
| 1.0 | 5d8e3a8 | first sign-off of every level | runs/2026-12-23-release-1.0.rst |

Release 1.2 signed off with runs bank-9, access-10 and top-9 (setup +65.2 /
+5.5 / +55.8 ps, hold +11.1 / +18.7 / +16.0 ps, 132.5 mW at the top); its
power split is the power record of release 1.2.

## Closed and open

Closed: every level is routed to GDS at the starting utilization that the
specification gives and within its die-area goal, with spare groups within
the reach rule, and every sign-off check passes at every level. Release
1.3 meets every power, hold-cell, setup and area target of its job against
1.2. Main (d3f9308 and later, unreleased) reads ID 32'h564D_0200 and signs off
at 850 MHz in runs bank-12, access-14 and top-12 (edaca25); at 1 GHz it is
timed, not closed. The first metal-only change (1.2.1) passes its own
sign-off with every base layer kept. Flat timing passes across the hierarchy in both modes, and
every port group in both modes stays within its budget with positive slack
at SS and FF. The testbench bounds the flush time and measures the
initialization time, and its `pipeline` run pins what the 1 GHz retiming
changes; every run passes on main's RTL (runs/2026-12-24-bench-retiming.rst).

Open or weak, as found:

- The SRAM power saving of 1.3 rests on the bank workload's access rate
  (13% to 23% of cycles). At one access a cycle the SRAM clock gates would
  save nothing, and a real macro that gates its own clock would gain little
  from them. The fakeram views charge clock energy on every edge.
- The ID register reads 32'h564D_0100 in 1.0 to 1.3, so software can't tell
  those bases apart by it. Main reads 32'h564D_0200.
- 1 GHz is not closed at any level (runs/2026-12-24-timing-1ghz.rst). Only
  the slack check was run at 1 GHz, and power for the bank alone.
- The top's spine crossing between the bank columns sits at the edge of its
  routing capacity: at a density of 0.40 the global route still leaves 242
  gcell edges over, all horizontal at x = 210 to 250 um, and the first route
  call left one short that the second cleared.
- The register crossing's acknowledge has no reset, so after power-up it
  stays unknown until the APB side's reset clears the request. The block
  relies on both resets being asserted at power-up, as the integration notes
  require, and the `clk` side's wait for `apb_rst_n` rests on the APB reset
  pulse lasting at least three `apb_clk` cycles. `read_across_reset` puts
  every pulse after the acknowledge, so an access served again after the
  reset is tested only by the older `r6_` tests of the `reset` run.
- Crosstalk is not analysed at any level: the router's cures on nets into
  and over hardened blocks are off, and only the kit's slew and load limits
  hold those nets.
- Hold margins are thinner than in 1.2, because hold repair no longer pads
  ends that already meet its 10 ps margin: +6.4 ps in the bank at sign-off
  (no timing ECO after its route) and +5.4 ps in flat timing at FF, on an
  `axi_rresp` input of the top's R station, whose registers sit behind a
  clock gate about 50 ps after the block's mean arrival.
- The access partition's returns, grants and control inputs keep a hold
  minimum of 0, as their budgets start at 0, though the top delivers them
  16 ps and more after the mean; the returns keep 782 hold cells for it. A
  clock move for the return registers was not tried.
- The lane and vector inputs keep 39.5 ps under their 48% share (28 ps on
  1.2), with 7.6 ps of hold in flat timing at FF. Their minimum of -18 ps
  keeps 6.7 ps under the earliest lane arrival at SS.
- The top's flow reaches the budgets only through its timing repair, which
  stops at the worst endpoint. A change that leaves one group out of reach
  can leave others on slow repeaters again; `make port-budget` shows it.
- The top's clock tree puts its registers at a mean of 445.5 ps at SS
  (`make clock-report` on top-10; 413 ps on 1.2, 476 ps on 1.1), above the
  plan's estimate of about 375 ps (section Clock tree), because the access
  partition's own tree came out 10 ps later than in 1.2. The stock builder's result moves by
  tens of ps from one layout to the next
  (runs/2026-12-23-ormer_vmu-clock-tree.rst).
- The bank's routed reach to a spare group is 21.0 um against the 25 um
  rule. Spares serve one bit a group, there is no spare flop on `apb_clk`,
  no spare clock gate and no spare partition port, and the frozen check of
  a metal-only change holds only the layers above the signal layers (plan,
  section Spare cells and metal-only ECO, Limits).
- The access partition's margins on the west and east sides are four sites
  instead of two rows, which keeps its die within 8,170 um2 at 58%.
- The top's drop analysis draws each partition's current from the middle of
  its M6 supply pins, so the top's M7 straps stand in pairs astride the middle
  of every bank. Every IR figure rests on the bump sites that we assumed.
- Some mutants survive the bench. Each is listed with its effect in the
  testbench description, section Mutants: the return queue's first turn after
  reset (the order is left free), two counter bits that no run reaches, and
  faults argued equivalent, among them in the flush walk, the pending-write
  table, the splitter, the command port, the return buffer, the writeback
  and the register file. The pending-write table is never full when a
  request arrives, so a table that fills is pinned only by the bank RTL's
  own assertion. The flush time is bounded in the interface and checked on
  every flush, but the bound is loose under traffic and with many dirty lines.
- Two lines of the bank's flush walk and one of the access control are not
  covered by any bench run (sign-off coverage check).
- The budget script lists a group that the mode holds constant as held
  constant; no bad case shows that a group without a path and without a
  constant still fails.
- The resolved hand-off constraints are not byte for byte repeatable: the
  writer orders the SRAM derate lines differently from one session to the
  next. Six sessions of the bank's `func` SS file on run bank-12 gave one
  order once and the other five times, with the same lines, and two
  `make handoff` runs on the same layouts gave three of the bank's six
  resolved files new hashes at equal sizes, so the manifest can change from
  run to run.

What is estimated: timing through the SRAMs rests on the kit's typical-only
views with a 10% derate, and all power and drop figures of the macros are
estimates, so the unit's power and drop are too. The GDS holds the SRAMs as
empty cells, because the kit gives them as abstract views.

## Use

    make ci THREADS=4 SIGNOFF_JOBS=8     # the test command that CI runs
    make bench                           # the testbench runs alone
    make model                           # both protocol models (needs rumur; outside CI)
    make -C model model-faults           # the models' broken copies, each must be caught
    make signoff THREADS=8               # every level to GDS, sign-off and the own scripts
    make handoff                         # hand-off views after make signoff
    make handoff-try                     # time the top from the hand-off folder alone
    make clock-report                    # clock arrivals, hold cells and slack of each routed level
    make spares-routed                   # spare groups and their reach on each routed layout
    make eco-metal1                      # on a checkout of 3e79f99: the metal-only change of 1.2.1

`build/` is the build folder. The project needs the `signoff` command, which
is its sign-off; only SIGNOFF PASS counts as signed off. Sign a hierarchy off
from one checkout, the partitions first, with no rebuild in between, because
the top's level check and its drop analysis look for the partitions' runs of
the very GDS files that it reads. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in tools/README.rst.
