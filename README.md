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
pictures (`make picture-LEVEL`) of the layouts of runs bank-8, access-9 and
top-8, made at 3568423. The placed pictures beside them come from the same
builds; the top's shows the return station strip beside the access partition
and the response arbiter's square in the spine.

## Release 1.1

Release 1.1 is the design and layout of 82222f5, whose layout and sign-off
inputs are those of d429495. It makes every partition's port budget true to
the assembled top: on the 1.0 layouts twelve of the 23 port groups in `func`
spent more time outside their partition than their budget gave. The top's
flow now holds its segment of every boundary path to the budgets, the return
stations and the response arbiter are placed in regions, and the shares are
derived from the placed spans (*Ormer-VMU implementation plan*, section Port
budgets; runs/2026-12-23-port-budgets-1.1.rst). `make port-budget` fails on
a group over its budget. The RTL has not changed since dddc36b, and it is
frozen there; the netlists changed because synthesis reads the budgets.

The figures below come from runs bank-8, access-9 and top-8, signed off from
one checkout at 3568423, partitions first (runs/README.rst and
runs/2026-12-23-signoff-1.1-excerpt.txt). The release run, `make signoff`
with `SIGNOFF_ARGS=--release` on a clean clone of 82222f5 with an empty
`HOME`, rebuilt every level from synthesis to GDS and gave SIGNOFF PASS on
every level under the release bars, with nothing on the pending list, and
passed all nine steps in 4,551 s; its netlists equal those of the runs above
(runs/2026-12-23-release-1.1.rst). A first release run on 3568423 failed
only the top's record check, because that commit still held the 1.0 figures.
Later commits share one reader of the partitions' budgets between the flow and
the budget script and simplify the region script; `make flow-all` on a clean
clone of 36abeff gives layouts, netlists and parasitics byte for byte those of
release 1.1, and the port budget table is unchanged. CI
(`.ci/run`) passed all nine steps on a clean clone of 82222f5 with an empty
`HOME`, in 987 s beside the first release run.

| Target | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release record, runs r11-bank, r11-acc, r11-top |
| Setup WNS, both modes, SS | >= 0 | +71.1 ps | +19.3 ps | +43.1 ps | sign-off, runs/signoff.csv |
| Hold WNS, both modes, FF | >= 0 | +10.6 ps | +16.5 ps | +14.7 ps | sign-off, runs/signoff.csv |
| Starting utilization | 53%, 58% (within 1 point) | 52.5% | 58.0% | | `make checks` |
| Die area | 12,600 to 13,150; at most 8,170; at most 91,000 um2 | 12,958 um2 | 8,168 um2 | 89,658 um2 | sign-off goals |
| Static IR drop, worse rail | 1% (partitions), 2% (top) | 0.48% | 0.27% | 1.64% | sign-off |
| Power (TT, workload) | | 29.9 mW | 5.9 mW | 131.5 mW | sign-off |
| Synthesized cells | 40,000, 40,000, 26,000 | 21,391 | 27,921 | 18,178 (top logic) | sign-off |
| Cell area (core utilization) | | 4,586 um2 (60.5%) | 6,252 um2 (78.5%) | 5,079 um2 (73.4%) | sign-off |
| SLVT share of cells | 32% | 4.6% | 10.0% | 5.9% | `make checks` |
| Skew at partition ports, SS | 58.8 ps | 9.1 ps | 15.5 ps | | `make port-skew` |
| Load hit latency | 11 cycles | | | 9 | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | | | 6 | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | | | 27 | bench, `FIGURE vload128_cycles` |
| Initialization after `rst_n` | | | | 71 cycles | bench, `FIGURE init_cycles` |
| Flat timing, func SS setup | >= 0 | | | +46.9 ps | `make flat-timing` |
| Flat timing, func FF hold | >= 0 | | | +10.5 ps | `make flat-timing` |
| Port budgets against flat timing | outside within budget, slack >= 0 | 16 groups | 11 groups | | `make port-budget`, both modes |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 17 chains pass | `make scan-shift` |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 100%, 90% | sign-off |

Flat timing, the port budgets, the scan shift, port skew and the floorplan,
scan and Vt checks ran on the layouts and parasitics of those sign-off runs,
and pass in both modes at SS and FF. `make handoff` collects 51 files (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF, the resolved SDC of each mode
with the partitions' budgets, and the flat timing reports), and `make
handoff-try` times the top from that folder alone at +38.1 ps of setup (SS)
and +15.8 ps of hold (FF) in `func`, reading 32 files from the kit and none
from elsewhere (doc/integration.rst, section Hand-off views).

Release 1.0 (5d8e3a8) is rebuilt by `make signoff` on a checkout of that
commit; its record is runs/2026-12-23-release-1.0.rst, and its rows stay in
the runs table (rel-bank, rel-acc, rel-top).

## Closed and open

Closed: every level is routed to GDS at the starting utilization that the
specification gives and within its die-area goal, and every sign-off check
passes at every level. Flat timing passes across the hierarchy in both
modes, and every port group in both modes stays within its budget with
positive slack at SS and FF. The testbench bounds the flush time and
measures the initialization time.

Open or weak, as found:

- The lane and vector inputs keep 29 ps under their 48% share. By the plan's
  own parts, with the 51 ps reference gap measured on 1.0, they would keep
  12 ps (design review R32).
- The top's flow reaches the budgets only through its timing repair, which
  stops at the worst endpoint. A change that leaves one group out of reach
  can leave others on slow repeaters again; `make port-budget` shows it.
- The top's clock tree puts its registers at a mean of 476 ps at SS
  (`make clock-report` on top-8, 460 ps on 1.0), about 100 ps above the
  plan's estimate (section Clock tree). Five attempts at a shorter
  tree came no earlier (runs/2026-12-23-ormer_vmu-clock-tree.rst).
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

`build/` is the build folder. The project needs the `signoff` command, which
is its sign-off; only SIGNOFF PASS counts as signed off. Sign a hierarchy off
from one checkout, the partitions first, with no rebuild in between, because
the top's level check and its drop analysis look for the partitions' runs of
the very GDS files that it reads. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in tools/README.rst.
