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
pictures of the layouts of runs bank-9, access-10 and top-9 (release 1.2),
drawn from the builds of 8c17f07. The placed pictures beside them come from
the same builds; the spare groups show as small blocks of cells in the
columns, the spine and the strips of the top. The changed top of release
1.2.1 (run eco-1) is runs/ormer_vmu-metal1-routed.png.

## Release 1.2.1

Release 1.2.1 is the first metal-only change on the base of release 1.2:
the ID register reads 32'h564D_0101, its metal revision set to 1 (doc/interface.rst,
section Registers). The RTL and bench change is a patch in eco/metal1, which
`make` applies to copies of the two files it touches. The change in the
layout is the list eco/metal1/changes.eco, which the stage `9_metal_eco`
builds from four spare cells of the routed top and routes in metal alone.
`make eco-metal1` rebuilds it on the base, and `make signoff` builds the base
from the committed files, checks its GDS against the digests of release 1.2
and then signs the change off with signoff/ormer_vmu_metal1.toml, whose
equivalence target is the patched RTL, synthesized.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off of the change | SIGNOFF PASS | SIGNOFF PASS | run eco-1 |
| Frozen: base layers, pins, outline, ports, V7 to M9 | unchanged | unchanged | run eco-1, frozen check |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | run eco-1, goals |
| Nets rerouted | at most 40 | 12 | run eco-1, goals |
| Equivalence with the patched RTL, bench and gate simulation | pass | pass | run eco-1 |
| Setup and hold WNS, SS and FF | >= 0 | +55.8 ps, +16.0 ps | run eco-1 |
| Flat timing, func SS setup and FF hold | >= 0 | +67.0 ps, +11.1 ps | `make eco-own-metal1-flat-timing` |
| Port budgets | every group within budget | 54 groups, 0 problems | `make eco-own-metal1-port-budget` |
| Spare reach after the change | 25 um | 19.4 um, 3 groups in use | `make eco-checks-metal1` |
| Base GDS against release 1.2 | equal | equal | `make eco-base-check-metal1` |
| Hand-off timing, func SS setup and FF hold | >= 0 | +60.9 ps, +16.0 ps | `make eco-handoff-metal1` |

The spares used, the touched paths before and after and the figures of the
frozen check are in runs/2026-12-24-metal1-1.2.1.rst. The partitions are
those of release 1.2, byte for byte. Release 1.2.1 is 3e79f99: `make
signoff` with `SIGNOFF_ARGS=--release` on a clean clone of that commit, with
an empty `HOME`, rebuilt the base, checked it against the 1.2 digests, made
the change and passed all eighteen steps in 7,526 s, with SIGNOFF PASS on
every level and on the change and nothing pending
(runs/2026-12-24-release-1.2.1.rst). CI (`.ci/run`) passed all nine steps
on a clean clone of e928a1b in 837 s.

## Release 1.2

Release 1.2 adds spare cells to every level, so that a late logic fix can
be made in metal alone (*Ormer-VMU implementation plan*, section Spare
cells and metal-only ECO). Each group holds fourteen RVT cells (two
inverters, a buffer, two NAND2, two NOR2, AOI21, OAI21, AOI22, XOR2, a scan
flop on the clock tree and a scan chain, and its own tie cells). The flow
places the groups at fixed places after the first global placement, and
`make spares-routed` fails a level where a logic cell lies more than 25 um
from a complete group. The RTL has not changed since dddc36b; the bench now
keeps its own expected ID value. The flow also keeps the ports' buffers
through repair and mends hold once more after the setup step of the timing
ECO (runs/2026-12-23-spares-1.2.rst).

The figures below come from runs bank-9, access-10 and top-9, signed off
from one checkout with the layouts of 8c17f07, the partitions first
(runs/2026-12-24-signoff-1.2-excerpt.txt). Release 1.2 is 5b721f3: `make
signoff` with `SIGNOFF_ARGS=--release` on a clean clone of that commit, with
an empty `HOME`, rebuilt every level and passed all ten steps in 4,832 s with
SIGNOFF PASS on every level and nothing pending; its netlists equal those of
the runs above (runs/2026-12-24-release-1.2.rst).

| Target | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs bank-9, access-10, top-9 |
| Setup WNS, both modes, SS | >= 0 | +65.2 ps | +5.5 ps | +55.8 ps | sign-off, runs/signoff.csv |
| Hold WNS, both modes, FF | >= 0 | +11.1 ps | +18.7 ps | +16.0 ps | sign-off, runs/signoff.csv |
| Starting utilization, spares counted | 53%, 58% (within 1 point) | 53.1% | 58.7% | | `make checks` |
| Spare groups, reach (routed) | a complete group within 25 um | 45, 23.0 um | 40, 19.7 um | 171, 19.4 um | `make spares-routed` |
| Die area | 12,600 to 13,150; at most 8,170; at most 91,000 um2 | 12,958 um2 | 8,168 um2 | 89,658 um2 | sign-off goals |
| Static IR drop, worse rail | 1% (partitions), 2% (top) | 0.48% | 0.21% | 1.64% | sign-off |
| Power (TT, workload) | | 30.0 mW | 6.2 mW | 132.5 mW | sign-off |
| Synthesized cells | 40,000, 40,000, 26,000 | 21,391 | 27,921 | 18,178 (top logic) | sign-off |
| Cell area (core utilization) | | 4,643 um2 (61.0%) | 6,334 um2 (79.6%) | 5,296 um2 (73.6%) | sign-off |
| SLVT share of cells | 32% | 5.3% | 9.8% | 5.7% | `make checks` |
| Skew at partition ports, SS | 58.8 ps | 13.2 ps | 18.0 ps | | `make port-skew` |
| Load hit latency | 11 cycles | | | 9 | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | | | 6 | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | | | 27 | bench, `FIGURE vload128_cycles` |
| Initialization after `rst_n` | | | | 71 cycles | bench, `FIGURE init_cycles` |
| Flat timing, func SS setup | >= 0 | | | +68.1 ps | `make flat-timing` |
| Flat timing, func FF hold | >= 0 | | | +11.1 ps | `make flat-timing` |
| Port budgets against flat timing | outside within budget, slack >= 0 | 16 groups | 11 groups | | `make port-budget`, both modes |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 17 chains pass | `make scan-shift` |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 100%, 90% | sign-off |

Flat timing, the port budgets, the scan shift, port skew, the spare reach
and the floorplan, scan and Vt checks ran on the layouts and parasitics of
those sign-off runs, and pass in both modes at SS and FF. `make handoff`
collects 51 files, and `make handoff-try` times the top from that folder
alone at +60.9 ps of setup (SS) and +16.0 ps of hold (FF) in `func`, reading
32 files from the kit and none from elsewhere (doc/integration.rst, section
Hand-off views).

## Earlier releases

Release 1.2 is the base of 1.2.1, rebuilt by `make signoff` on a checkout
of its commit. Release 1.1 (82222f5) made every partition's port budget true to the
assembled top; its record is runs/2026-12-23-release-1.1.rst, with rows
r11-bank, r11-acc and r11-top. Release 1.0 (5d8e3a8) is recorded in
runs/2026-12-23-release-1.0.rst, with rows rel-bank, rel-acc and rel-top.
Each is rebuilt by `make signoff` on a checkout of its commit.

## Closed and open

Closed: every level is routed to GDS at the starting utilization that the
specification gives and within its die-area goal, with spare groups within
the reach rule, and every sign-off check passes at every level. The first
metal-only change (1.2.1) passes its own sign-off with every base layer kept. Flat timing passes across the hierarchy in both
modes, and every port group in both modes stays within its budget with
positive slack at SS and FF. The testbench bounds the flush time and
measures the initialization time.

Open or weak, as found:

- The lane and vector inputs keep 28 ps under their 48% share (29 ps on 1.1). By the plan's
  own parts, with the 51 ps reference gap measured on 1.0, they would keep
  12 ps (design review R32).
- The top's flow reaches the budgets only through its timing repair, which
  stops at the worst endpoint. A change that leaves one group out of reach
  can leave others on slow repeaters again; `make port-budget` shows it.
- The top's clock tree puts its registers at a mean of 413 ps at SS
  (`make clock-report` on top-9; 476 ps on 1.1), about 40 ps above the
  plan's estimate (section Clock tree). The stock builder's result moves by
  tens of ps from one layout to the next
  (runs/2026-12-23-ormer_vmu-clock-tree.rst).
- The access partition closes setup at +5.5 ps (run access-10, +19.3 ps on
  1.1), the thinnest margin of the three levels.
- The bank's routed reach to a spare group is 23.0 um against the 25 um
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
  reset (the order is left free), and faults argued equivalent in the flush
  walk, the pending-write table, the splitter, the command port and the
  return buffer. The flush time is bounded in the interface and checked on
  every flush, but the bound is loose under traffic and with many dirty lines.
- Two lines of the bank's flush walk and one of the access control are not
  covered by any bench run (sign-off coverage check).
- The budget script lists a group that the mode holds constant as held
  constant; no bad case shows that a group without a path and without a
  constant still fails.

What is estimated: timing through the SRAMs rests on the kit's typical-only
views with a 10% derate, and all power and drop figures of the macros are
estimates, so the unit's power and drop are too. The GDS holds the SRAMs as
empty cells, because the kit gives them as abstract views.

## Use

    make ci THREADS=4 SIGNOFF_JOBS=8     # the test command that CI runs
    make bench                           # the testbench runs alone
    make signoff THREADS=8               # every level to GDS, sign-off and the own scripts
    make handoff                         # hand-off views after make signoff
    make handoff-try                     # time the top from the hand-off folder alone
    make clock-report                    # clock arrivals, hold cells and slack of each routed level
    make spares-routed                   # spare groups and their reach on each routed layout
    make eco-metal1                      # the metal-only change of 1.2.1 on the routed base

`build/` is the build folder. The project needs the `signoff` command, which
is its sign-off; only SIGNOFF PASS counts as signed off. Sign a hierarchy off
from one checkout, the partitions first, with no rebuild in between, because
the top's level check and its drop analysis look for the partitions' runs of
the very GDS files that it reads. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in tools/README.rst.
