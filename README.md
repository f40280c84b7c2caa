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
pictures (`make picture-LEVEL`) of the layouts signed off at 96a9c93. The
placed pictures beside them are from earlier builds.

## Results

Every level gives SIGNOFF PASS in one whole sign-off run each, made from one
checkout at commit 96a9c93 (runs bank-5, access-4 and top-4 in runs/). The
RTL has not changed since dddc36b, and it is frozen there.

| Target | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | runs/2026-12-22-signoff-excerpt.txt |
| Setup WNS, both modes, SS | >= 0 | +47.3 ps | +49.8 ps | +20.7 ps | sign-off, runs/signoff.csv |
| Hold WNS, both modes, FF | >= 0 | +10.9 ps | +6.5 ps | +15.7 ps | sign-off, runs/signoff.csv |
| Static IR drop, worse rail | 1% (partitions), 2% (top) | 0.48% | 0.21% | 1.89% (VSS), 1.41% (VDD) | sign-off |
| Power (TT, workload) | | 29.8 mW | 6.9 mW | 131.8 mW | sign-off |
| Synthesized cells | 40,000, 40,000, 26,000 | 21,715 | 28,068 | 18,178 (top logic) | sign-off |
| Cell area (core utilization) | | 4,652 um2 (64.1%) | 6,435 um2 (83.7%) | 5,004 um2 (70.4%) | sign-off, flow |
| SLVT share of cells | 32% | 4.4% | 8.4% | 4.9% | `make checks` |
| Skew at partition ports, SS | 58.8 ps | 49.9 ps | 17.4 ps | | `make port-skew` |
| Load hit latency | 11 cycles | | | 9 | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | | | 6 | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | | | 27 | bench, `FIGURE vload128_cycles` |
| Flat timing, func SS setup | >= 0 | | | +19.1 ps | `make flat-timing`, runs/flat_timing.rst run 3 |
| Flat timing, func FF hold | >= 0 | | | +10.8 ps | `make flat-timing`, runs/flat_timing.rst run 3 |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 17 chains pass | `make scan-shift` |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 96.7%, 90% | sign-off |
| Line and branch coverage | 90% | 99.7%, 99.7% | 99.7%, 99.5% | 99.8%, 99.7% | sign-off |

Flat timing, the scan shift, port skew and the floorplan, scan and Vt checks
were run on the layouts of the same sign-off runs, and pass in both modes at
SS and FF. `make handoff` collects GDS, LEF, Liberty (SS, TT, FF), netlist,
SPEF and SDC of every level with the flat timing reports.

## Closed and open

Closed: the first full pass. Every level is routed to GDS and signed off,
flat timing passes across the hierarchy, and the RTL is frozen. No sign-off
item is pending. CI (`.ci/run`) passed all nine steps on a clean clone of
d7d97a9, with an empty `HOME` and no other environment than `PATH`, in
743 s (and in 809 s at 7894a86, while `make signoff` ran beside it on another
clone). Both protocol
models pass at 4b6dd09 (156 s and 84 s), and each of their 19 broken copies
is caught there. The models have not changed since. `make signoff` on a
clean clone of 4b6dd09, in the same environment, rebuilt every level from
synthesis to GDS and passed all eight steps in 5,284 s: SIGNOFF PASS at every
level with the same slacks and power as runs bank-5, access-4 and top-4, and
the same flat timing, scan shift, port skew and floorplan checks.

Open or weak, as found:

- The top's drop analysis draws each partition's current from the middle of
  its M6 supply pins, so the top's M7 straps stand in pairs astride the middle
  of every bank (runs/2026-12-22-ormer_vmu-partition-current.rst). VSS keeps
  0.11% of margin, and every IR figure rests on the bump sites that we
  assumed.
- Some mutants survive the bench. Each is listed with its effect in the
  testbench description, section Mutants: a flush walk that only runs slower
  (the interface bounds no flush time), the return queue's first turn after
  reset (the order is left free), and faults argued equivalent in the flush
  walk, the pending-write table, the splitter, the command port and the
  return buffer.
- Timing through the SRAMs rests on the kit's typical-only views with a 10%
  derate, and all power and drop figures of the macros are estimates.

## Use

    make ci THREADS=4 SIGNOFF_JOBS=8     # the test command that CI runs
    make bench                           # the testbench runs alone
    make signoff THREADS=8               # every level to GDS, sign-off and the own scripts
    make handoff                         # hand-off views after make signoff

`build/` is the build folder. The project needs the `signoff` command, which
is its sign-off; only SIGNOFF PASS counts as signed off. Sign a hierarchy off
from one checkout, the partitions first, with no rebuild in between, because
the top's level check and its drop analysis look for the partitions' runs of
the very GDS files that it reads. Synthesis, layout, simulation and
equivalence run on the tools listed with their versions in tools/README.rst.
