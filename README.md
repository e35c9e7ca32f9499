# Fougeres-EQ equalizer bank

`eq_bank` is the 240-call fractionally spaced adaptive equalizer bank of the
concentrator modem, for IHP SG13G2 at 87.5 MHz. Each call has 48 complex taps
at T/3 in six 2048x64 tap macros, adapted by delayed LMS in the same pass as
the filter. A shared loop unit derotates each sum, decides the QAM point and
runs the call's carrier and timing loops, with their state in two 256x64
macros. Configuration arrives over a 16-bit ring on its own clock. The block
is hardened flat with one MAC lane (`LANES = 1`).

![Routed block](doc/images/eq_bank_routed.png)

The picture is the routed and filled block of release run 3 (flow of
commit `805286c`, written by `make picture`): six tap macros around the
central channel, the two state macros above the blocked band along the
south edge, and the signal wiring, Metal5 in the channel. The placed
block is in `doc/images/eq_bank_placed.png`.

**Status: not signed off. `make signoff` has run into sign-off, and
failing checks are already reported; the verdict line had not printed when
this was written, since the drc check was still running after 95 minutes**
(release run 3, `runs/signoff_first.rst`, sections 6 and 7). RTL freeze
is declared on the RTL of commit `c881b19` with the outline below. Release
run 3 built every stage from a fresh clone: synthesis, floorplan, scan,
grid, slices, placement, the clock tree, global route with no overflow,
detailed route with no router markers, fill, GDS and the hand-off views.
Its tries mended the flow on the way (commits `c0ea0f3` to `ee81351`);
the ECO of that run was stopped by hand after 53 minutes, in a detailed
route that stood at 476 markers in its 14th iteration, and the verdict comes from the same databases with the
ECO skipped (`ECO_SKIP=1`, commit `805286c`), so that the routed database
was signed off as it stood. It misses setup by 4.98 ns, hold by 0.06 ns,
the electrical limits on long nets, seven antenna nets and the clock
limits; each miss is in `signoff/pending` with its figure. Figures below
come from the runs named; the README is at commit `805286c` or later.

## Outline at RTL freeze

| Quantity | Value |
|---|---|
| Core | 3,938.88 x 1,969.38 um |
| Die | 3,959.04 x 1,992.06 um |
| Utilization at floorplan | 52.00 % (cells and macros over the core) |
| Logic cells at synthesis | 55,886 (897,576 um2 without ABC's buffers) |

## Targets and results

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Lane cycles per symbol | at most 60 (59 planned) | 53 | bench `+test=workload`, commit `57184e3` (`build/signoff/cov`) | met |
| Burst of 240 calls | within 7,200 cycles | 12,733 | same | missed, one lane |
| Symbol latency | at most 64 cycles | 64 | same | met |
| Results bit-exact against the model | every symbol and timing step | 12 of 12 runs pass | `signoff --only design,bench,coverage`, commit `57184e3` | met |
| Coverage | 90 % lines and branches | 99.7 % lines, 98.5 % branches | same | met |
| Mutants | 85 % all, 70 % control | 96.7 %, 95 % | `build/signoff/t2`, bench of commit `dcbee3f` | met |
| Cell count | about 32,000 (estimate) | 55,886 at synthesis; 72,927 after the tree and repair; 75,331 routed | synthesis of `c881b19`; release run 3 | over the estimate |
| Utilization at floorplan | 52 % | 52.00 % | release runs | met |
| Setup at the slow corner, placed | met with ideal clocks | -0.289 ns | release run 3 (= `x5`) | open |
| Global-route overflow | none | 0 before and after repair (50 iterations) | release run 3 | met |
| Setup after the tree, slow | met | -0.267 ns, TNS -0.28 ns | release run 3 (= `y2`) | open |
| Hold after the tree, fast | met | +0.010 ns | release run 3 | met at this stage |
| Setup at global route, slow | met | -3.035 ns, TNS -136.1 ns (fresh route after repair) | release run 3 | open |
| Detailed route | no markers | 0 markers; 7 antenna nets after two rounds of diodes | release run 3 | antennas open |
| Register clock spread, `core_clk` | small against 11.43 ns | 2.04 ns at global route (latency 2.20 to 4.41 ns after the tree) | release run 3 | open |
| Tap macro clock lead | about 0.8 ns | 0.60 to 0.86 ns | release run 3 | short by up to 0.2 ns |
| Setup at sign-off, slow | met | -4.984 ns, 917 endpoints | release run 3, ECO skipped | open |
| Hold at sign-off, fast | met | -0.059 ns, 3 endpoints | same | open |
| Electrical limits at sign-off | none over | slew 1,721 pins, capacitance 588, fanout 19 (slow) | same | open |
| Clock limits at sign-off | port skew 0.5 ns, clock slew 150 ps | 0.942 ns; 540.5 ps (typical corner) | same | open |
| Sign-off at both corners | SIGNOFF PASS | failing checks (below); no verdict line yet, drc still running | same | open |

## Closed and open

Closed: specification, interface and review table; bit-exact reference
model with its own tests; full RTL at every lane count; the self-checking
testbench with twelve runs; coverage in CI; constraints for modes `func`
and `shift`; synthesis, floorplan, pin order, power grid, scan, slices and
placement; the floorplan check; the project's own sign-off scripts (scan
shift, four states, grid current, clock report); RTL freeze with the
outline; a clock tree whose read registers have gates of their own and
whose tap macros lead by 0.60 to 0.86 ns; global route without overflow;
detailed route without markers; GDS and views; sign-off's LVS, IR, grid,
routing and gate-level bench on the routed block.

Open, each listed in `signoff/pending` with its figure: the frame burst at
one lane; timing and the electrical limits at sign-off, where long nets
driven by small buffers and by the slice registers carry far more wire
than the flow's estimates gave (release run 3, section 6 of its record);
seven antenna nets; port register skew and the configuration table's
gated clock slew; an ECO that completes (its detailed route did not
converge in release run 3, and its electrical repair read no parasitics,
EST-0027); the cell count against the locked limits; a sign-off verdict line, with
the drc check, from one uninterrupted `make signoff` of a clean checkout.

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs `signoff run signoff/eq_bank.toml --only lock,design,bench,coverage,mutants`
and, side by side, the flow from synthesis through placement with the
floorplan check, `signoff run --early` on the placed database and the
placement, macro and grid checks. `make place` runs the flow alone, and each
stage is redone only when the content of its inputs changes.

Required tools, all installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the design, number formats, memories, schedule,
  clocks, resets, ring, floorplan and clocking.
- `doc/interface.rst`: ports, transfers and ordering where requests meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/verification.rst`: the test plan.
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/model.rst`,
  `doc/integration.rst`.
- `runs/`: the run table (`placement_runs.csv`) and run records.
