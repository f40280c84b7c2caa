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
pictures (`make picture-LEVEL`) of the layouts of the last sign-off runs,
made at fc1a4a1. The placed pictures beside them come from the same builds.

## Results

The last whole sign-off ran from one checkout, the partitions first: run
bank-6 (5821bf1), and runs access-6 and top-6 on the layouts of fc1a4a1 (the
commits between change documents and the pending list only, and the bank's
layout is the same). The bank gives SIGNOFF PASS. The access partition gives
SIGNOFF OPEN, with every check passing but its die-area goal, which the
pending list holds, and the top gives SIGNOFF OPEN, with every check passing
but the level check, which carries that one item. The RTL has not changed
since dddc36b, and it is frozen there.

| Target | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (die area) | SIGNOFF OPEN (levels) | runs/2026-12-23-signoff-excerpt.txt |
| Setup WNS, both modes, SS | >= 0 | +63.6 ps | +31.9 ps | +36.7 ps | sign-off, runs/signoff.csv |
| Hold WNS, both modes, FF | >= 0 | +11.1 ps | +8.0 ps | +14.4 ps | sign-off, runs/signoff.csv |
| Starting utilization | 53%, 58% (within 1 point) | 53.0% | 58.0% | | `make checks` |
| Die area | 12,600 to 13,150; at most 8,170; at most 91,000 um2 | 12,958 um2 | 8,307 um2 (open) | 89,658 um2 | sign-off goals |
| Static IR drop, worse rail | 1% (partitions), 2% (top) | 0.48% | 0.20% | 1.63% (VDD), 1.60% (VSS) | sign-off |
| Power (TT, workload) | | 29.8 mW | 6.0 mW | 131.1 mW | sign-off |
| Synthesized cells | 40,000, 40,000, 26,000 | 21,715 | 28,078 | 18,178 (top logic) | sign-off |
| Cell area (core utilization) | | 4,651 um2 (60.6%) | 6,147 um2 (76.5%) | 5,069 um2 (73.3%) | sign-off, `make clock-report` |
| SLVT share of cells | 32% | 4.1% | 8.5% | 4.8% | `make checks` |
| Skew at partition ports, SS | 58.8 ps | 9.5 ps | 13.6 ps | | `make port-skew` |
| Load hit latency | 11 cycles | | | 9 | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | | | 6 | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | | | 27 | bench, `FIGURE vload128_cycles` |
| Initialization after `rst_n` | | | | 71 cycles | bench, `FIGURE init_cycles` |
| Flat timing, func SS setup | >= 0 | | | +34.0 ps | `make flat-timing`, runs/flat_timing.rst run 5 |
| Flat timing, func FF hold | >= 0 | | | +8.0 ps | `make flat-timing`, runs/flat_timing.rst run 5 |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 17 chains pass | `make scan-shift` |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 96.7%, 90% | sign-off |
| Line and branch coverage | 90% | 99.7%, 99.7% | 99.7%, 99.5% | 99.8%, 99.7% | sign-off |

Flat timing, the scan shift, port skew and the floorplan, scan and Vt checks
were run on the layouts of the same sign-off runs, and pass in both modes at
SS and FF. `make handoff` collects GDS, LEF, Liberty (SS, TT, FF), netlist,
SPEF (the sign-off extraction) and SDC (resolved for each mode) of every
level with the flat timing reports, 51 files, and `make handoff-try` times
the top from that folder alone (doc/integration.rst, section Hand-off
views).

## Closed and open

Closed: every level is routed to GDS at the starting utilization that the
specification gives (runs/2026-12-23-outline-starting-utilization.rst), and
every sign-off check passes at every level but one goal. Flat timing passes
across the hierarchy, and the RTL is frozen. The clock trees were measured
before and after (runs/2026-12-23-clock-trees-before-after.rst): the banks'
late leaves are gone (port registers 9.5 ps from the mean, from 49.9), and
the access partition has half its hold cells. CI (`.ci/run`) passed all nine
steps on a clean clone of fc1442e with an empty `HOME` and no other
environment than `PATH`, in 833 s (and at f4f068e in 794 s). `make signoff` on a clean clone of
748d44f, in the same environment, rebuilt every level from synthesis to GDS
in 3,820 s with the same netlists as the runs above, and gave the same
verdicts and figures: the flow, the bank's sign-off, flat timing, the scan
shift, port skew and the checks pass, and the sign-off steps of the access
partition and the top fail because they end SIGNOFF OPEN, not PASS. Both
protocol models pass at 4b6dd09, and each of their 19 broken copies is
caught there; the models have not changed since.

Open or weak, as found:

- The specification limits the access partition's die to 8,170 um2, which is
  the die at 57% of an earlier synthesis of 4,502 um2. The frozen RTL
  synthesizes to 4,661 um2, and at the specification's 58% starting
  utilization the die is 8,307 um2. The goal stands open in signoff/pending,
  so the access partition and the top are SIGNOFF OPEN and not signed off.
- The top's clock tree puts its registers at 470 ps at SS, about 95 ps above
  the plan's estimate (section Clock tree). Five attempts at a shorter tree,
  a trunk by hand among them, came no earlier
  (runs/2026-12-23-ormer_vmu-clock-tree.rst). The flat timing of the lane
  inputs into the access partition pays the OCV of that latency, which its
  budget now allows for.
- The top's drop analysis draws each partition's current from the middle of
  its M6 supply pins, so the top's M7 straps stand in pairs astride the middle
  of every bank. The worse rail keeps 0.37% of margin, and every IR figure
  rests on the bump sites that we assumed.
- Some mutants survive the bench. Each is listed with its effect in the
  testbench description, section Mutants: the return queue's first turn after
  reset (the order is left free), and faults argued equivalent in the flush
  walk, the pending-write table, the splitter, the command port and the
  return buffer. The flush time is bounded in the interface and checked on
  every flush, but the bound is loose under traffic and with many dirty lines.
- Timing through the SRAMs rests on the kit's typical-only views with a 10%
  derate, and all power and drop figures of the macros are estimates.

## Use

    make ci THREADS=4 SIGNOFF_JOBS=8     # the test command that CI runs
    make bench                           # the testbench runs alone
    make signoff THREADS=8               # every level to GDS, sign-off and the own scripts
    make handoff                         # hand-off views after make signoff
    make handoff-try                     # time the top from the hand-off folder alone
    make clock-report                    # clock arrivals, hold cells and slack of each routed level

`build/` is the build folder. The project needs the `signoff` command, which
is its sign-off; only SIGNOFF PASS counts as signed off. Sign a hierarchy off
from one checkout, the partitions first, with no rebuild in between, because
the top's level check and its drop analysis look for the partitions' runs of
the very GDS files that it reads. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in tools/README.rst.
