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

![ormer_vmu placed, with the four banks and the access partition](runs/ormer_vmu-placed.png)

The placed top above and the placed bank (runs/vmu_bank-placed.png) come from the flow's images of the build at cbc29ca.

## Results

Figures at commit cbc29ca (RTL and bench) with the layouts built from it.

| Target | Limit | vmu_bank | vmu_access | ormer_vmu | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (bank-4) | failed structure only (access-1); allow entries at b2e1859 pass it alone, whole run not repeated | not run on the current layout | runs/signoff.csv |
| Setup WNS | >= 0 | +47.3 ps (sign-off, run bank-4) | +33.4 ps (sign-off, run access-1) | -14.0 ps at SS (flow after ECO, run top-2) | runs/signoff.csv, runs/ table |
| Hold WNS | >= 0 | +10.9 ps (sign-off) | +9.9 ps (sign-off) | +10.2 ps at FF (flow, run top-2) | runs/signoff.csv, runs/ table |
| Load hit latency | 11 cycles | 9 | | | bench, `FIGURE load_hit_cycles` |
| Critical refill beat | 8 cycles | 6 | | | bench, `FIGURE refill_beat_cycles` |
| 128-word vector load (hit) | 27 cycles | 27 | | | bench, `FIGURE vload128_cycles` |
| Flat timing, func SS setup | >= 0 | | | -21.3 ps (earlier layout, commit f4e57b2) | runs/flat_timing.rst |

## Closed and open

Closed: `vmu_bank` signs off (SIGNOFF PASS, recorded in runs/signoff.csv).
The bench passes all 11 runs, and its tests are listed by design-review
finding in tb/README.rst.

Open (the sign-off misses also stand in signoff/pending with their figures):

- The top misses setup by 14.0 ps at SS on ten lane and vector command
  inputs into `vmu_access`. The top placed two hold buffers on each of these
  port nets. Commit b2e1859 moves that hold repair into the partition; the
  partition was rebuilt with it (run access-2: +42.1 ps at SS, hold +11.4 ps
  at FF), but the top has not been rebuilt on its views.
- The top has no whole sign-off run on its current layout. The first partial
  run failed structure, crossings, equiv, rtl and ir.
- The flat timing script misses setup at SS in func by 21.3 ps on the same
  inputs, on an earlier layout.
- `make handoff` fails, because the top has no abstract or timing model yet.
- Bank-level mutants survive at `vmu_bank_plru.sv` line 43, `vmu_bank.sv`
  line 402 (walk state constant) and `vmu_bank_mshr.sv` line 291; they need
  better tests.
- RTL freeze is not declared.
- The design review table still marks some tests as planned that the bench
  now has.
- CI (`.ci/run`) last passed on a clean clone before the mutant, coverage
  and four-state steps were added; it has not been run on a clean clone since.

## Use

    make ci THREADS=4 SIGNOFF_JOBS=8     # the test command that CI runs
    make bench                           # the testbench runs alone
    make signoff THREADS=8               # every level to GDS, sign-off and the own scripts

`build/` is the build folder. The project needs the `signoff` command, which
is its sign-off; only SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence run on the tools listed with their versions in
tools/README.rst.
