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
made at 70df11b. The placed pictures beside them come from the same builds.

## Release 1.0

Release 1.0 is the design and layout of 5d8e3a8. `make signoff` with
`SIGNOFF_ARGS=--release`, on a clean clone of that commit with an empty
`HOME`, rebuilt every level from synthesis to GDS and gave SIGNOFF PASS on
every level under the release bars, with nothing on the pending list; the
release record (runs/2026-12-23-release-1.0.rst) keeps its lines. The figures
below come from that run, whose layouts equal those of runs bank-7, access-8
and top-7 (runs/README.rst). The RTL has not changed since dddc36b, and it is
frozen there.

| Target | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release record |
| Setup WNS, both modes, SS | >= 0 | +63.6 ps | +18.2 ps | +23.1 ps | sign-off, runs/signoff.csv |
| Hold WNS, both modes, FF | >= 0 | +11.1 ps | +6.3 ps | +16.5 ps | sign-off, runs/signoff.csv |
| Starting utilization | 53%, 58% (within 1 point) | 53.0% | 58.0% | | `make checks` |
| Die area | 12,600 to 13,150; at most 8,170; at most 91,000 um2 | 12,958 um2 | 8,168 um2 | 89,658 um2 | sign-off goals |
| Static IR drop, worse rail | 1% (partitions), 2% (top) | 0.48% | 0.23% | 1.63% (VDD), 1.60% (VSS) | sign-off |
| Power (TT, workload) | | 29.8 mW | 6.0 mW | 131.0 mW | sign-off |
| Synthesized cells | 40,000, 40,000, 26,000 | 21,715 | 28,078 | 18,178 (top logic) | sign-off |
| Cell area (core utilization) | | 4,651 um2 (60.6%) | 6,213 um2 (77.3%) | 5,007 um2 (73.1%) | sign-off, `make clock-report` |
| SLVT share of cells | 32% | 4.1% | 8.5% | 5.0% | `make checks` |
| Skew at partition ports, SS | 58.8 ps | 9.5 ps | 14.2 ps | | `make port-skew` |
| Load hit latency | 11 cycles | | | 9 | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | | | 6 | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | | | 27 | bench, `FIGURE vload128_cycles` |
| Initialization after `rst_n` | | | | 71 cycles | bench, `FIGURE init_cycles` |
| Flat timing, func SS setup | >= 0 | | | +9.1 ps | `make flat-timing` |
| Flat timing, func FF hold | >= 0 | | | +11.1 ps | `make flat-timing` |
| Port budgets against flat timing | slack >= 0 | 13 groups | 10 groups | | `make port-budget` |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 17 chains pass | `make scan-shift` |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 100%, 90% | sign-off |
| Line and branch coverage | 90% | 99.7%, 99.7% | 99.7%, 99.5% | 99.8%, 99.7% | sign-off |

Flat timing, the port budgets, the scan shift, port skew and the floorplan,
scan and Vt checks ran in the same `make signoff`, on the layouts and
parasitics of its sign-off runs, and pass in both modes at SS and FF. `make
handoff` collects GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF (the sign-off
extraction) and SDC (resolved for each mode) of every level with the flat
timing reports, 51 files, and `make handoff-try` times the top from that
folder alone at +22.8 ps of setup (SS) and +16.5 ps of hold (FF) in
`func` (doc/integration.rst, section Hand-off views).

## Closed and open

Closed: every level is routed to GDS at the starting utilization that the
specification gives and within its die-area goal
(runs/2026-12-23-vmu_access-die-area.rst), and every sign-off check passes at
every level under the release bars. Flat timing passes across the hierarchy,
and every port budget has positive flat slack. The testbench bounds the
flush time and measures the initialization time. CI (`.ci/run`) passed all
nine steps on a clean clone of a7a139f, with an empty `HOME` and no other
environment than `PATH`, in 686 s (and at 42c386a in 699 s).

Open or weak, as found:

- Flat setup at SS keeps only 9.1 ps, on a lane input into the access
  partition, and nine of the 23 port groups in `func` take more time outside
  their partition than their budget gives, while every slack stays positive
  (*Ormer-VMU implementation plan*, section Port budgets). The largest gap is
  on the returns into the access partition (511 ps against 235 ps).
- The access partition keeps 6.3 ps of hold at FF alone. Its margins on the
  west and east sides are four sites instead of the two rows of every other
  core, which is what keeps its die within 8,170 um2 at 58%.
- The top's clock tree puts its registers at 460 ps at SS, about 85 ps above
  the plan's estimate (section Clock tree). Five attempts at a shorter tree,
  a trunk by hand among them, came no earlier
  (runs/2026-12-23-ormer_vmu-clock-tree.rst).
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
- Two lines of the bank's flush walk and one of the access control are not
  covered by any bench run (sign-off coverage check).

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

`build/` is the build folder. The project needs the `signoff` command, which
is its sign-off; only SIGNOFF PASS counts as signed off. Sign a hierarchy off
from one checkout, the partitions first, with no rebuild in between, because
the top's level check and its drop analysis look for the partitions' runs of
the very GDS files that it reads. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in tools/README.rst.
