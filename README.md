# Fougeres-EQ equalizer bank

`eq_bank` is the 240-call fractionally spaced adaptive equalizer bank of the
concentrator modem, for IHP SG13G2 at 87.5 MHz. Each call has 48 complex taps
at T/3 in six 2048x64 tap macros, adapted by delayed LMS in the same pass as
the filter. A shared loop unit derotates each sum, decides the QAM point and
runs the call's carrier and timing loops, with their state in two 256x64
macros. Configuration arrives over a 16-bit ring on its own clock. The block
is hardened flat with one MAC lane (`LANES = 1`).

![Routed block, release 1.3](doc/images/eq_bank_routed_1_3.png)

The picture is the routed and filled block of release 1.3 (written by
`flow/scripts/picture.tcl` from run f10's ECO database, which release
run 24 repeated byte for byte): six tap macros around the central channel, the two state
macros on the pin escape channel along the south edge, and the signal
wiring, Metal5 in the channel. The routed blocks of release 1.2 (release run 22), 1.1 and 1.0.1
are in `doc/images/eq_bank_routed_1_2.png`,
`doc/images/eq_bank_routed_1_1.png` and `doc/images/eq_bank_routed.png`,
and the placed blocks of 1.2 and 1.0.1 in
`doc/images/eq_bank_placed_1_2.png` and `doc/images/eq_bank_placed.png`.

**Status: release 1.3 is signed off (release run 24).** Release 1.3 mends
five faults of release 1.2's RTL (commit `ddaf1f8`: held samples judged
at transfer, no launch with a disabling word, a 64-cycle latency at three
lanes, and ring resets that keep or drop a request or a response whole)
and lays the block out again from synthesis with release 1.2's outline,
pins, floorplan and flow. Its first layout, release run 23, missed the
project's own clock report at 7 tree pins (0.201 ns of slew at the slow
corner against 0.150 ns). The tree stage (commit `1037436`) and the ECO
stage (commit `380b7c7`) were mended for it (`runs/clock_slew_1_3.rst`),
run f10 laid the mended stages out and passed sign-off with the record
written, and commit `0a4529a` holds that record. Release run 24, a clean
checkout of `0a4529a` with `build/` a link to an empty folder under
/var/cache and the locked files beside it, ran
`make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8` from 15:08 to
18:15 UTC on 2026-12-28: `SIGNOFF PASS eq_bank: 30 passed` (the
record check against run f10's figures included) and every own script
passed, the clock report at 0.144, 0.111 and 0.098 ns of slew at the
slow, typical and fast corners. `signoff run signoff/eq_bank.toml
--release` in a second clean checkout of `0a4529a` on the same database
printed `SIGNOFF PASS eq_bank: 30 passed` (18:16 to 19:02 UTC). Every file
of the run, synthesis to views, equals run f10's (md5) but the global
route database, whose bytes differed. Its figures:
setup +0.353 ns, hold +0.047 ns, port skew 0.131 ns, typical clock slew
at the register pins 81.7 ps and 30.98 mW on the workload (section
"Release 1.3"). `signoff/pending` lists no item.

The README's release 1.3 figures come from release run 24 at `0a4529a`
(whose files equal run f10's) unless release run 23 is named, its release 1.2 figures from
release run 22 at `4060aef`, its release 1.1 figures from release run 20
at `4b51664` and its 1.0.1 figures from release run 16 at `420b256`. The
head differs from `0a4529a` in documents, the run record, the run table,
`signoff/pending` and the ECO reach probe (`scripts/eco_reach_probe.sh`
and its Makefile target), none of them a stage input. The CI trial of
`0012f76` (clean clone, empty HOME) passed in 35 minutes while release
run 24 ran beside it; earlier trials took 16 to 33 minutes.

## Outline at RTL freeze

| Quantity | Value |
|---|---|
| Core | 3,938.88 x 1,969.38 um |
| Die | 3,959.04 x 1,992.06 um |
| Utilization at floorplan | 52.03 % (cells and macros over the core, release run 5) |
| Logic cells at synthesis | 55,976 (900,265 um2 without ABC's buffers, release run 5) |

RTL freeze was declared on the RTL of commit `c881b19`. Three changes have
been made since. Commit `ddaf1f8` mends five faults of release 1.2's RTL
(section "Release 1.3"); it changes the behaviour at the ports where
those faults were, and 57,861 logic cells are synthesized (release run
23). The other two were each made for a sign-off report: commit `c4fd167` removes three
call scheduler registers that were constant or equal to another, which the
rtl check could not match after synthesis had merged them, and commit
`652b341` splits the per-call lookups of the sample port, the launch read
and the ring read, which failed setup by up to 3.139 ns across the
scheduler and configuration table (57,226 cells at synthesis against
55,978; behaviour at the ports unchanged).

## Targets and results

The figures of release 1.3 are those of the sign-off of release run 24
(every file equal to run f10's), and
those of release 1.2 of the sign-off of release run 22 at commit
`4060aef`, unless another run is named. Release 1.3's first layout,
release run 23, is in section "Release 1.3", release 1.1's figures in
section "Release 1.2", and release 1.0.1's in section "Release 1.1" and
in `runs/release_1_0_1.rst`.

| Target | Required | 1.2, release run 22 | 1.3, release run 24 | Status (1.3) |
|---|---|---|---|---|
| Lane cycles per symbol | at most 60 (59 planned) | 53 | 53 | met |
| Burst of 240 calls, two lanes | within 7,200 cycles | not built (one lane) | not built (one lane) | not applicable |
| Burst of 240 calls, one lane | within two frames, 21,874 cycles | 12,733 | 12,733 | met |
| Symbol latency | at most 64 cycles | 64 | 64 (one lane); 64 at three lanes in `make bench-lanes` | met |
| Results bit-exact against the model | every symbol and timing step | bench 16 of 16, gate-level 24 of 24 | bench 16 of 16, gate-level 24 of 24 | met |
| Coverage | 90 % lines and branches | 99.7 %, 98.6 % | 99.7 %, 98.6 % | met |
| Mutants | 85 % all, 70 % control | 96.7 % and 95.0 % | 96.7 % and 95.0 % (the same two survivors, `doc/verification.rst`, section 6) | met |
| Cell count | about 32,000 (estimate) | 57,226 at synthesis; 76,408 routed | 57,861 at synthesis; 76,789 routed | over the estimate |
| Outline | 3,959.04 x 1,992.06 um (RTL freeze) | 3,959.04 x 1,992.06 um (7,886,645 um2) | same | met |
| Utilization at floorplan | 52 % | 52.51 % | 52.57 % (more cells at synthesis) | met |
| Blocked core beyond macros and halos (floorplan check) | 4 % (release 1.2) | 1.08 % | 1.08 % | met |
| LEF pins | equal to release 1.1's (`scripts/pin_compare.py`) | equal, 469 shapes | equal, 469 shapes | met |
| Global-route overflow | none | 0 | 0 | met |
| Detailed route | no markers, no antenna net, no short | 0 markers, 0 antenna nets, no short | 0 markers, 0 antenna nets, no short | met |
| Setup at sign-off, slow | met | +0.520 ns | +0.353 ns | met |
| Hold at sign-off | met | +0.036 ns | +0.067 ns (slow), +0.047 ns (fast) | met |
| Electrical limits at sign-off | none over, every port buffered | none over, no port unbuffered | none over, no port unbuffered | met |
| Port skew at sign-off | 0.5 ns | 0.131 ns | 0.131 ns | met |
| Clock slew at sign-off | 150 ps at the typical corner | 75.5 ps | 81.7 ps | met |
| Clock slew at every tree pin (clock report) | 150 ps at every corner | 148, 118, 100 ps (slow, typical, fast) | 144, 111, 98 ps (release run 23: 201 and 165 ps, 7 and 6 tree pins over) | met |
| core_clk register spread, latest arrival (clock report, slow) | 0.5 ns, 2.5 ns | 0.362, 2.307 ns | 0.338, 2.241 ns | met |
| ring_clk register spread (clock report, slow) | 0.5 ns | 0.081 ns | 0.134 ns | met |
| Tap macro lead (clock report, slow) | 0.8 +/- 0.1 ns | 0.733 to 0.812 ns | 0.776 to 0.841 ns | met |
| Upper clock nets below Metal4 | 100 um a net | 48.6 um | 54.2 um | met |
| Workload power (sign-off) | 36.0 mW (release 1.1 target) | 30.99 mW | 30.98 mW (clock network 10.98) | met |
| IR drop (sign-off) | pass | 0.072 % | 0.076 % | met |
| LVS, grid, routing, crossings, equivalence, rtl, power | pass | pass | pass | met |
| DRC, the kit's main decks | clean | clean | clean | met |
| Repeatable build | one commit gives one layout | every file equal to run f7's (md5) | every file equal to run f10's (md5), synthesis to views; `8_grt.odb` differed in its bytes (below) | met |
| Hand-off views | built and read back | built; every read-back passed | built; every read-back passed | met |
| Sign-off | SIGNOFF PASS, and the release bars | `SIGNOFF PASS` (30 passed, record check included); `--release`: `SIGNOFF PASS` (30 passed) | `SIGNOFF PASS` (30 passed, record check included); `--release`: `SIGNOFF PASS` (30 passed) | met |

## Closed and open

Closed: specification, interface and review table; bit-exact reference
model with its own tests; full RTL at every lane count; the self-checking
testbench with twelve runs; coverage in CI; constraints for modes `func`
and `shift`; synthesis, floorplan at the frozen outline, pin order, power
grid, scan, slices and placement; the floorplan check; the project's own
sign-off scripts (scan shift, four states, grid current, clock report,
stream compare, pin compare); the per-call lookups split so that setup closes (commit
`652b341`); port buffers; tie cells shared; clock repeater chains to far
sinks; port registers found through logic delayed in the tree stage;
global route without overflow; detailed route without markers; the route
check, which runs the router's engine over the whole design after the
route and the ECO and routes the nets of any short again; hand-off views
with read-back; a flow whose results do not follow the process's memory
layout (`runs/release_1_0_1.rst`, section 2); reset and scan-in exceptions that
end at registers, so that antenna diodes do not change their reach
(section 3); `SIGNOFF PASS` from `make signoff` and from
`signoff run signoff/eq_bank.toml --release` on the routed block of release
run 16, one clean run of commit `420b256`, with `runs/signoff.csv` written
from release run 15 of the same flow. Closed for release 1.1 by release
run 20, one clean run of commit `4b51664`: the designed clock tree with
every target of the specification, section 12.2, met on sign-off's own
extraction (register spread and latest arrival, ring_clk spread, slew at
every tree pin and corner, upper clock nets on Metal4 and Metal5, tap
macro lead), the port antenna net, the run record (written from run 19c,
whose databases run 20 repeated), `SIGNOFF PASS` from `make signoff` and
from `signoff run signoff/eq_bank.toml --release`. `signoff/pending` lists
no item. Closed for release 1.2 by release run 22, one clean run of
`4060aef` (the flow of run f7, whose files it repeated byte for byte):
the state macros on the pin escape channel with the blocked core at
1.08 % (limit 4 %, the floorplan check), the pins equal to release 1.1's
(the pin compare), global route without overflow, every last-level clock
arm within its reach with the tree stage stopping on one that is not
(seen on trial f1's placement, `make tree-stop-probe`), setup, hold, port
budgets and skew, electrical limits, power, IR drop, DRC, LVS and
antenna, the clock report's targets on sign-off's extraction (core_clk
spread 0.362 ns, latest arrival 2.307 ns, ring_clk spread 0.081 ns, clock
slew 148, 118 and 100 ps, upper clock nets at most 48.6 um below Metal4,
tap macro leads 0.733 to 0.812 ns), the peak memory of one sign-off run
(11.5 GiB) with the release order that follows from it, `SIGNOFF PASS`
from `make signoff` and `SIGNOFF PASS` from `signoff run signoff/eq_bank.toml
--release`. `signoff/pending` lists no item.

Closed for release 1.3 by release run 24, one clean run of `0a4529a`
(the stages of run f10, whose files it repeated byte for byte but the
global route database's;
`runs/rtl_mend_1_3.rst` for the RTL, `runs/clock_slew_1_3.rst` for the
tree): the five RTL mends of `ddaf1f8` with their tests (each seen to
fail on release 1.2's RTL); the tree stage that stands a node lying in a
macro at the point of the macro's sides nearest its farthest gate,
reaches its arms by a model that reads at or above the global-route
estimate on release run 23's arms of 0.12 ns and more but four, and
checks every last-level arm and tap macro branch from its legal place, as
the ECO stage does again after its legalization (`make arm-reach-probe`
and `make eco-reach-probe` stop on release run 23's arm 67 and, for the
ECO, on bank 3's branch, and pass with the mend); global route without
overflow, setup, hold, port budgets and skew, electrical limits, power,
IR drop, DRC, LVS and antenna; every own script, the clock report at
every corner included (0.144, 0.111 and 0.098 ns at the slow, typical
and fast corners); `SIGNOFF PASS` from `make signoff` and from `signoff
run signoff/eq_bank.toml --release`. `signoff/pending` lists no item.
Open for release 1.3:

- Bank 2's tap macro branch after its delay cell reads 0.144 ns at the
  slow corner, over the project's aim of 140 ps and under the 150 ps
  limit. Its driver, an `sg13g2_dlygate4sd2_1`, stands 12 um from the
  branch's `sg13g2_buf_16`, whose input it drives; the tree stage's
  model gives a delay cell no reach, and the check as placed judges such
  a net by distance alone (`runs/clock_slew_1_3.rst`, section 5).
- `scripts/eco_reach_probe.sh` repeats the ECO stage's lines that find
  the arms and run the check; one procedure for both waits for the next
  change to the ECO stage, whose inputs release run 24 fixed.

Open for release 1.3, not judged by sign-off:

- Release run 23's route stage spent 37 minutes in one single-threaded
  router worker of 10.5 GB (the cleanup iteration after the second
  antenna round), and run f9's ECO, its rebuild, again stalled in one
  such worker of about 10.5 GB; the cause was not found
  (`runs/rtl_mend_1_3.rst`, section 3).
- The testbench's own `sample_ready` checks were written for one lane;
  at three lanes they stop on the bank wait that the interface, section
  2, allows, so only the five newest tests are run there
  (`make bench-lanes`). The three-lane bank-wait case of the held-sample
  fault was not built as a test.
- The reset-skew runs model two groups of flops per reset net and a
  0.2 ns sampling window; true metastability and leaf-by-leaf skew are not
  modelled (verification plan, section 7). The FIFO reset nets reach
  their clear pins within 0.620 ns (core side) and 0.530 ns (ring side)
  on release run 23's final extraction, and within 0.630 ns and 0.520 ns
  on run f10's (`scripts/reset_spread.tcl`).

Open, not judged by sign-off and not listed in `signoff/pending`:

- The LVS short of the clean run of `ea95a13` (release 1.0's flow) on
  another machine was not looked at on its geometry, since that run's
  databases were not at hand. The cell views and the stream were ruled
  out on release run 13, and the route check now stops or mends any short
  that the router's engine finds over the whole design; whether it would
  have found that one is not known (`runs/release_1_0_1.rst`, section 4).
- In the whole-flow twin the global route database differed from release
  run 15's in 2,642 bytes, with its DEF, its guides in database order and
  every cell's, net's and pin access point's attributes the same; the
  route stage read both and wrote the same database. Run 21, a clean run
  of `14845fb` on another machine, showed the same: its `8_grt.odb`
  differed from release run 20's and every other stage's file was equal.
  What the bytes hold was not found. The SPEF files carry their date.
- The ECO's diodes at failing gates depend on the router's new path for
  the net (`runs/clock_tree_designed.rst`, section 10): on release run
  18's final database and in release runs 19 and 20 they left no antenna
  net, and the earlier rounds' unused diodes stay on the net.
- The tap macro leads rest on the ECO's branch step, which reads the
  final extraction and can only shorten a lead. The tree stage aims the
  branches at 0.9 ns for that reason; its estimate erred by up to
  +0.197 ns at a bank in trial f1 (`runs/floorplan_south.rst`, section
  4), and bank 5, the farthest from the clock pin, cannot reach the aim
  (0.798 ns at the tree stage of run f6, 0.795 ns in run f7).

Open for release 1.2 (`runs/floorplan_south.rst`, section 15):

- Two tree nets stay over the aim of 140 ps at the slow corner, under
  the 150 ps target: node 140's first driver (0.148 ns, five arms and
  470 um of shifted wire) and bank 1's branch net after its delay cell
  (0.141 ns). Trial t5, a driver limit of 180 fF in place of 200 fF on
  f7's placement, took every net of node 140 under 0.120 ns on its final
  extraction (final setup +0.471 ns, no overflow) and left bank 1's
  branch net at 0.142 ns, whose driver is a `sg13g2_dlygate4sd1_1`
  (section 14). Neither change is in the release.
- The pair of sign-off runs that the out-of-memory killer broke in run f6
  was not measured; one sign-off run peaked at 11.5 GiB, and sign-off runs
  are run one after the other.

Releases are numbered major.minor.patch: a patch release rebuilds the same
design and interface with fixes to the flow or constraints.

## Release 1.3

Release 1.3 mends five faults of release 1.2's RTL and lays the block out
again from synthesis, with the outline, pins, floorplan, flow,
constraints and limits of release 1.2 (`runs/rtl_mend_1_3.rst`):

- a sample held in the sample port's buffers is judged by its call's state
  when it transferred, so a stale sample of a disabled or initializing
  call no longer becomes phase 0 of the call's next life;
- a table write with enable 0 holds back the launch chosen in its own
  cycle, so no pass launches with a disabling word;
- a three-lane pass reads its staging samples in its launch cycle, which
  brings the three-lane latency from 65 to 64 cycles (one and two lanes
  are proven equivalent to release 1.2's `mac_lane`);
- a ring reset alone can no longer replay an old configuration write, and a
  core reset can no longer tear a read response: a running domain samples
  FIFO state only in registers that the same FIFO reset clears, and each of
  those is sampled by one register alone (specification, section 7.3).

Writes reach the configuration table one `core_clk` cycle later than in
1.2, and `ring_out_data` no longer reads zero while `ring_out_valid` is
low. The interface is otherwise that of 1.2.

The first layout, release run 23, left 7 tree pins over the slew limit.
The tree stage of `1037436` stands a node whose gates centre in a macro
at the point of the macro's sides nearest its farthest gate, takes every
wire of an arm's reach at 0.21 fF/um with half of it among the gates at
the far end, plans last-level arms at 0.120 ns less 20 um, and judges
every last-level arm and tap macro branch again from its driver's legal
place, stopping on one beyond its reach; the ECO stage of `380b7c7` makes
the same check after its own legalization (specification, section 12.2,
items 4 and 5; `runs/clock_slew_1_3.rst`). No ECO script or metal change
of the 1.2 layout is left unused: the ECO stage measures the database it
is given.

| Item | Value |
|---|---|
| RTL commit | `ddaf1f8` (the mended RTL) |
| Flow commits | `1037436` (tree stage), `380b7c7` (ECO stage's reach check); `0a4529a` commits run f10's record, and its one change to a stage input is a comment in `flow/scripts/clock_tree.tcl` |
| Layout | run f10: synthesis to placement from run f9, a clean rebuild of `966fdd5` in a checkout whose stage inputs up to placement equal `1037436`'s; `make gds views THREADS=8 ROUTE_THREADS=8` in a checkout of `380b7c7`, 08:36 to 10:17 UTC on 2026-12-28 |
| Verdict, sign-off | in the same checkout, `signoff run signoff/eq_bank.toml -D build=build/eq_bank --record`: `SIGNOFF PASS eq_bank: 29 passed` (not applicable: frozen, rebuilt, levels, faults, record, which wrote `runs/signoff.csv`), 10:17 to 11:09 UTC |
| Own scripts | floorplan and slice check, scan shift, four states, clock report (on sign-off's extraction of the ECO database, slow, typical and fast), grid current, stream compare, pin compare: all pass |
| Views | `make views`: LEF, GDS, netlists, slow and fast Liberty (one corner a session), SPEF and SDC; every read-back and the port comparison passed |
| Release run | release run 24: clean checkout of `0a4529a`, `build/` a link to an empty folder under /var/cache, the locked files beside it, `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`, 15:08 to 18:15 UTC on 2026-12-28 (placement 15:34, route 16:48, ECO 17:10, views 17:19, sign-off 17:19 to 18:06) |
| Verdict, `make signoff` | `SIGNOFF PASS eq_bank: 30 passed` (record check included, against run f10's figures in `runs/signoff.csv`; not applicable: frozen, rebuilt, levels, faults), and every own script passed |
| Verdict, `--release` | `signoff run signoff/eq_bank.toml --release` in a second clean checkout of `0a4529a`, with the locked files beside it, on the same database, 18:16 to 19:02 UTC: `SIGNOFF PASS eq_bank: 30 passed` |
| Repeatability | every file of release run 24 equals run f10's by md5 (`1_synth.v`, `2_floorplan.odb` to `7_cts.odb`, `9_route.odb`, `10_final.odb`, `10_final.v`, `11_eco.odb`, `11_eco.v`, `11_eco.gds`, the LEF and both Liberty models) but `8_grt.odb`, whose bytes differed while the route stage wrote the same database, as in run 21 |
| First layout | release run 23: clean checkout of `ddaf1f8`, `make gds views THREADS=8 ROUTE_THREADS=8`, 01:28 to 04:41 UTC on 2026-12-28; sign-off from `f667f11` with `--record`: `SIGNOFF PASS eq_bank: 29 passed`; own clock report failed (7 tree pins over at slow, 6 at typical); the verdict of its `--release` run, started at 05:27 UTC, was not kept |

Without targets, from sign-off and the flow's stage reports (the cell
kinds of release 1.2's table were not counted for 1.3):

| Figure | 1.2, release run 22 | 1.3, release run 23 | 1.3, release run 24 and run f10 |
|---|---|---|---|
| Wire length | 7,843,583 um | 8,088,194 um | 8,087,143 um |
| Cells, no fill | 76,408 | 76,732 | 76,789 |
| Logic cells at synthesis | 57,226 | 57,861 | 57,861 |
| Tree stage setup, hold | | -0.010, +0.075 ns | -0.034, +0.080 ns |
| Global route setup | -0.050 ns (run f7) | -0.033 ns | -0.050 ns |
| Final stage setup, hold | +0.513 ns (run f7) | +0.446, +0.053 ns | +0.353, +0.047 ns |
| ECO | | 25 nets touched, 0 markers, 0 antenna nets | 17 nets touched, 0 markers, 0 antenna nets |
| Setup, hold at sign-off | +0.520, +0.036 ns | +0.446, +0.051 ns | +0.353, +0.047 ns |
| Clock slew at every tree pin, slow (clock report) | 0.148 ns | 0.201 ns | 0.144 ns |
| core_clk latency (sign-off, slow) | | 1.988 ns | 1.975 ns |
| FIFO reset spread at the clear pins (slow, `scripts/reset_spread.tcl` on the final extraction) | | 0.620 ns core side, 0.530 ns ring side | 0.630 ns core side, 0.520 ns ring side |

## Release 1.2

Release 1.2 keeps the RTL, the interface, the outline and the pins of
release 1.1 and changes the floorplan in one place. The two state macros
stand on a pin escape channel of five rows (18.9 um) above the south core
edge instead of 381.78 um up over a blocked band. The channel holds no
rows and is sized for the 34 pin nets under one macro on Metal3 at global
route's derating. The area above the state macros and the pockets beside
them take cells. The clock tree adds twin drivers where a node's feed and
arm buffers pass 150 fF, splits every last-level gate group that spans
more than 450 um or that its arm cannot reach into arms of their own,
gives a node up to four drivers, stops the tree stage on an arm still
beyond reach, keeps the tap macro branches off the trunk's end net and to
one on every net but the trunk's first, and aims them at 0.9 ns for the
ECO's one-way branch step. The ECO gives every gate of a net that still
breaks the antenna rule a diode. Five trials chose the pockets and the
density, and four tree trials the split (`runs/floorplan_south.rst`).

| Item | Value |
|---|---|
| Release commit | `4060aef` (flow, constraints, scripts, `runs/signoff.csv` from run f7's record run, and the run record as built) |
| Documents commit | the head: this README, the run record, integration notes, `signoff/pending` and the run table from release run 22, and the comments of `flow/scripts/clock_tree.tcl` (`0bee4a3`, the same tree database) |
| Run | release run 22: clean checkout of `4060aef`, `build/` a link to an empty folder under /var/cache, the locked files beside it, `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`, 15:06 to 17:38 UTC on 2026-12-27 (placement 15:24, route 16:11, ECO 16:56, views 17:03, sign-off 17:03 to 17:32) |
| Verdict, `make signoff` | `SIGNOFF PASS eq_bank: 30 passed` (record check included, against run f7's figures in `runs/signoff.csv`; not applicable: frozen, rebuilt, levels, faults), and every own script passed |
| Verdict, `--release` | `signoff run signoff/eq_bank.toml --release` in a second clean checkout of `4060aef`, with the locked files beside it, on the same database, 17:38 to 18:08 UTC: `SIGNOFF PASS eq_bank: 30 passed` (the lock compared, release bars applied) |
| Own scripts | floorplan and slice check, scan shift, four states, clock report (on sign-off's extraction of the ECO database, slow, typical and fast), grid current, stream compare, pin compare: all pass |
| Views | `make views`: LEF, GDS, netlists, slow and fast Liberty (one corner a session), SPEF and SDC; every read-back and the port comparison passed |
| Date | 2026-12-27 |

Its figures are given in the following table beside release 1.1's, from
sign-off unless named. Sign-off's 93 figures of release run 22 equal run
f7's record run but for the simulation's run time, and the clock report
at each corner equals f7's line for line; runs f6 and f7 are in the run
record.

| Item | Target | 1.1, release run 20 | 1.2, release run 22 | Status |
|---|---|---|---|---|
| Blocked core beyond macros and halos (floorplan check) | 4 % | 12.25 % | 1.08 % | met |
| Pins of the LEF abstract (`scripts/pin_compare.py`) | equal to 1.1 | | equal, 469 shapes | met |
| Global route overflow | none | 0 | 0 | met |
| Setup (slow), hold (fast) | met | +0.335, +0.016 ns | +0.520, +0.036 ns | met |
| Port skew | 0.5 ns | 0.098 ns | 0.131 ns | met |
| Clock slew, typical (sign-off) | 150 ps | 70.4 ps | 75.5 ps | met |
| core_clk spread, latest arrival | 0.5 ns, 2.5 ns | 0.398, 2.310 ns | 0.362, 2.307 ns | met |
| ring_clk spread | 0.5 ns | 0.093 ns | 0.081 ns | met |
| Clock slew at every tree pin (clock report) | 150 ps, every corner | 147, 118, 111 ps | 148, 118, 100 ps | met |
| Upper clock nets below Metal4 | 100 um | 62.4 um | 48.6 um | met |
| Tap macro lead | 0.8 +/- 0.1 ns | 0.792 to 0.845 ns | 0.733 to 0.812 ns | met |
| Workload power (clock network) | 36.0 mW | 30.74 (10.29) mW | 30.99 (10.78) mW | met |
| IR drop | 3 % | 0.177 % | 0.072 % | met |
| DRC, LVS, antenna, routing | clean | clean | clean | met |
| Utilization at floorplan | 52 % | 52.51 % | 52.51 % | met |
| Sign-off | SIGNOFF PASS, record included; release bars | `SIGNOFF PASS`, 30; `--release` `SIGNOFF PASS` | `SIGNOFF PASS`, 30; `--release` `SIGNOFF PASS` (30 passed) | met |

Without targets:

| Figure | 1.1, release run 20 | 1.2, release run 22 |
|---|---|---|
| Wire length | 8,182,036 um | 7,843,583 um |
| Cells, no fill | 77,034 | 76,408 |
| Logic cells | 56,874 | 56,884 |
| Repair buffers | 14,672 | 14,126 |
| Hold buffers | 509 | 468 |
| Clock buffers, delay cells, gates | 2,829, 5, 771 | 2,851, 9, 747 |
| Tie cells, port buffers | 283, 155 | 278, 155 |
| Antenna diodes | 936 | 890 |
| Last-level clock arms | | 141 (run f6: 128), 80 pad buffers (109) |
| Peak memory of one sign-off run | | 11.5 GiB (run f7's record run); 12.2 GiB (release run 22's `--release` run) |
| Metal3 over bank 2's north edge (global route, mean) | 67.9 % | 55.1 % (trial f1) |
| Metal3 in the channel and pockets (global route, mean) | | 47.4 %, 36.3 and 41.9 % (trial f1) |

The cell counts are `scripts/cell_kinds.tcl` on each ECO database. The
flow repeats at the release thread counts: release run 22's files were
compared by md5 with run f7's (the flow of `9208884`, whose stages have
the same inputs as `4060aef`'s; f7's ECO is its second, from its final
database with the ECO of `9208884`):

| File | Compared with | md5 | Result |
|---|---|---|---|
| 1_synth.v | run f7 (and f6) | 85065ab5 | equal |
| 2_floorplan.odb to 5_slices.odb | run f7 | 6e0cc6e8, 0c943475, 9ec59c32, 72d258a7 | equal |
| 6_place.odb | run f7 (and f6) | 043e1ac7 | equal |
| 7_cts.odb | run f7 and trial t4 (4 threads) | 169d4f84 | equal |
| 8_grt.odb, 9_route.odb | run f7 | 6670e67c, ac1c69aa | equal |
| 10_final.odb, 10_final.v | run f7 | 7663ce53, 90a32681 | equal |
| 11_eco.odb, 11_eco.v, 11_eco.gds | run f7 | 2e026376, 72739831, 6b9d3f83 | equal |
| views/eq_bank_slow.lib, eq_bank_fast.lib | run f7 | c8eab937, cbf6e52e | equal |
| routed and placed pictures | run f7 (f6 for the placed one) | 62374ae6, ee038f92 | equal |

## Release 1.1

Release 1.1 replaces the clock tree of 1.0.1 with the designed tree of the
specification, section 12.2: a buffer beside each clock pin, a trunk and
three balanced levels of arms to every clock gate, last-level arms bounded
by a slew reach, gate clones for registers that lie apart, tied-high gates
over the ungated registers, under every gate a root buffer and leaves
sized by load, and a branch with a buffer beside each tap macro, aimed in
the ECO on the final extraction. The repairs of the 1.0.1 tree and the
ECO's clock step are gone. The RTL and the interface are those of 1.0.1.
The run record is `runs/clock_tree_designed.rst` (release run 20 in
section 12).

| Item | Value |
|---|---|
| Release commit | `4b51664` (flow, constraints, scripts and run record as built) |
| Documents commit | `f74548e` (this README, the run record, specification, review and integration notes from release run 20) |
| Run | release run 20: clean checkout of `4b51664`, `build/` a link to an empty folder under /var/cache, the locked files beside it, `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`, 21:29 to 23:53 UTC on 2026-12-26 |
| Verdict, `make signoff` | `SIGNOFF PASS eq_bank: 30 passed` (record check included, against run 19c's figures in `runs/signoff.csv`), and every own script passed |
| Verdict, `--release` | `signoff run signoff/eq_bank.toml --release` in a second clean checkout of `4b51664`, with the locked files beside it, on the same database, 23:10 to 23:46 UTC: `SIGNOFF PASS eq_bank: 30 passed` (the lock compared, release bars applied) |
| Own scripts | floorplan and slice check, scan shift, four states, clock report (on sign-off's extraction of the ECO database, slow, typical and fast), grid current, stream compare: all pass |
| Views | `make views`: LEF, GDS, netlists, slow and fast Liberty (one corner a session), SPEF and SDC; every read-back and the port comparison passed |
| Date | 2026-12-26 |

The targets of the designed tree, with the 1.0.1 figures beside them, are
given in the following table. The clock figures come from the project's
clock report on sign-off's extraction of the ECO database, at the slow
corner unless named.

| Target | Limit | 1.0.1, release run 16 | 1.1, release run 20 | Status |
|---|---|---|---|---|
| core_clk register spread, last minus first | 0.5 ns | 2.021 ns | 0.398 ns | met |
| Latest core_clk register arrival | 2.5 ns | 4.192 ns | 2.310 ns | met |
| ring_clk register spread | 0.5 ns | 0.536 ns | 0.093 ns | met |
| Clock slew at every tree pin | 150 ps, every corner | 542 ps (slow) | 147 ps slow, 118 typical, 111 fast | met |
| Upper clock nets below Metal4 | 100 um a net | | 62.4 um | met |
| Tap macro lead | 0.8 +/- 0.1 ns | 0.671 to 0.832 ns | 0.792 to 0.845 ns | met |
| Workload power (sign-off) | 36.0 mW | 39.91 mW (clock network 19.24) | 30.74 mW (clock network 10.29) | met |
| Setup, hold (sign-off) | met | +0.154 ns, +0.056 ns | +0.335 ns, +0.016 ns | met |
| Antenna (sign-off) | no net | none | none | met |

The cells of the ECO database by kind (`scripts/cell_kinds.tcl`) are
given in the following table.

| Kind | 1.0.1, release run 16 | 1.1, release run 20 |
|---|---|---|
| logic | 57,685 | 56,874 |
| clock buffers | 3,174 | 2,829 |
| clock delay cells | 65 | 5 |
| clock gates | 542 | 771 |
| hold buffers | 2,248 | 509 |
| repair buffers | 15,042 | 14,672 |
| port buffers | 155 | 155 |
| tie cells | 221 | 283 |
| antenna diodes | 908 | 936 |
| cells, no fill | 80,040 | 77,034 |

The flow repeats at these thread counts. Release run 20's files were
compared by md5 with release run 19's (clean `ab0cfba`, whose stages up
to the final one have the same inputs) and run 19c's (ECO of `36861e2`,
the same ECO as `4b51664`):

| File | Compared with | md5 | Result |
|---|---|---|---|
| 1_synth.v | release run 19 | 85065ab5 | equal |
| 2_floorplan.odb to 5_slices.odb | release run 19 | 273cd7bb, c1133374, 2ff82fcb, 640eb1d4 | equal |
| 6_place.odb | release run 19 (and 16, 18) | a883d67b | equal |
| 7_cts.odb, 8_grt.odb, 9_route.odb | release run 19 | e5119042, a728fc81, 8255d6a5 | equal (8_grt.odb differed in run 21, below) |
| 10_final.odb, 10_final.v | release run 19 | 06db38b9, f29b378a | equal |
| 11_eco.odb, 11_eco.v | run 19c | 7866e23d, eb61fb0c | equal |
| 11_eco.gds | run 19c | bcb92c1b | equal |
| views/eq_bank_slow.lib, eq_bank_fast.lib | run 19c | 96a73c1f, 521baec7 | equal |

Run 21 is a clean `make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8` of `14845fb` (the flow of `4b51664`) on another machine
of the project's kind, with the locked files beside it, from 00:54 to
03:31 UTC on 2026-12-27. It printed `SIGNOFF PASS eq_bank: 30 passed`,
every own script passed, and its figures equal release run 20's. Its
files had release run 20's md5 from `1_synth.v` through `7_cts.odb` and
from `9_route.odb` through `11_eco.gds`, but `8_grt.odb` differed
(d4526fea against a728fc81). The global route database can therefore
differ in its bytes while the route stage writes the same database, as
in the whole-flow twin of release 1.0.1 (open item above).

Release run 19 (clean `ab0cfba`, without the ECO's branch aim) printed
`SIGNOFF PASS` and missed only the tap macro lead, at banks 1 and 3
(0.989 and 0.904 ns); run 19c, the branch aim of `36861e2` on its kept
stages, met it (`runs/clock_tree_designed.rst`, sections 8 and 9).

## Release 1.0.1

| Item | Value |
|---|---|
| Commit | `420b256` (flow, constraints and scripts of release 1.0.1 as built) |
| Run | release run 16: clean checkout of `420b256`, `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`, from 03:24 UTC; sign-off verdict at 05:26 UTC |
| Verdict | `SIGNOFF PASS eq_bank: 29 passed` (make signoff); `signoff run signoff/eq_bank.toml --release`: `SIGNOFF PASS`, 29 passed |
| Own scripts | floorplan and slice check, scan shift, four states, clock report, grid current, stream compare: all pass |
| Date | 2026-12-26 |
| Views | `make views` of that database: LEF, GDS, netlists with and without physical cells, slow and fast Liberty, corner SPEF, func and shift SDC; every read-back passed (`doc/integration.rst`) |
| Changes from 1.0 | the read gate clones take their registers in name order (the flow repeats); the tree stage finds bracketed port registers; reset and scan-in exceptions end at registers; the route check; the GDS without time stamps; the stream compare |

Not applicable in that run, as sign-off gives them: lock (the release
tree has no locked set beside it; `signoff lock` in the project passes),
frozen, rebuilt, levels and faults (none listed).

## Release 1.0 (does not rebuild)

| Item | Value |
|---|---|
| Commit | `7d09e74` |
| Run | release run 13: clean checkout of `f99a86e`, `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8` from 18:59 UTC on 2026-12-25; ECO, views and sign-off again in the same tree at `7d09e74` from 21:00 UTC |
| Verdict | `SIGNOFF PASS eq_bank: 29 passed`; `--release`: `SIGNOFF PASS` |
| Date | 2026-12-25 |

A clean `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8` of commit
`ea95a13` (the flow of `7d09e74`) on another machine of the project's kind,
from 22:31 to 00:33 UTC on 2026-12-25, failed LVS and the run record:

    FAIL  lvs          10 of 11 items passed, 1579 s
    FAIL  record       17 of 18 items passed, 0 s
    SIGNOFF FAIL eq_bank (not signed off): 28 passed; failed: lvs, record; not applicable: frozen, rebuilt, levels, faults
    lvs shorts: 1 shorts: _078814_ [_161566_/Y (1866.72, 678.51)] with _020077_ [_209695_/Y (1877.28, 697.41)]
    record excepted_endpoints: 19994, recorded as 20000 (within 0.02)

Its placement repeated release run 13's; its tree did not, since the tree
stage ordered the read gate clones' registers by memory address. Release
1.0's layout therefore depended on the machine, and its commit does not
rebuild it. Release 1.0.1 replaces it.

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs `signoff run signoff/eq_bank.toml --only lock,design,bench,coverage,mutants`
and, side by side, the flow from synthesis through placement with the
floorplan check, `signoff run --early` on the placed database and the
placement, macro and grid checks, and the RTL runs that sign-off's bench
cannot make: `make bench-lanes` (the bench's five newest tests at three
lanes, `scripts/bench_lanes.sh`) and `make ring-skew` (the ring node's
resets with one group of flops cleared later than another and every flop
sampling inside a 0.2 ns window, `scripts/ring_skew_sim.sh`; with
`--rtl DIR` it runs on another copy of the units, and on release 1.2's it
fails four of its five cases). `make place` runs the flow alone, and each
stage is redone only when the content of its inputs changes. `make views`
writes the hand-off views of the signed-off database and reads each one
back, and `make pin-order` runs the pin placement on its own (the
integration notes list both). `make route-check-probe` moves a routed cell
under its wires in memory and shows the route check stopping on the
shorts and routing them again; `make stream-compare` runs the stream
compare alone. `make tree-stop-probe` runs the tree stage on the placed
database with the split of last-level clock arms switched off, in a copy
of `flow/` (`scripts/tree_stop_probe.sh`), and passes only if the stage
stops on an arm beyond its reach; on trial f1's placement it stopped on
arm 148 of node 140 (604 um for a reach of 226 um), and on release run
23's placement (run f9) on 8 arms. `make arm-reach-probe`
(`scripts/arm_reach_probe.sh`, on `TREE_PROBE_DATABASE`) runs three cases
in copies of `flow/`: the committed stage with arm 67's buffer moved,
once the tree is built, to where release run 23 put it, which must stop
on the check as placed; the stage with release run 23's node places and
no arm split or shifted, which must stop on the plan's reach check; and
the committed stage, which must end. On run f9's placed database all
three passed (`runs/clock_slew_1_3.rst`, section 4).
`make eco-reach-probe ECO_PROBE_MISSED=FILE ECO_PROBE_MENDED=FILE`
(`scripts/eco_reach_probe.sh`) makes the ECO stage's reach check on two
routed databases: on release run 23's it must name arm 67 and a tap bank
3 branch net, and on a mended one it must find none. On run f9's and run
f10's ECO databases it passed (22 nets beyond their reach, none), and
with the two swapped it failed.

`make signoff` runs the project's own checks (`scripts/signoff_checks.sh`)
after sign-off, on the same databases. The clock report judges the tree
only on the extraction of the sign-off run that read the same ECO database
(`scripts/extraction_check.py`: the run's report names the database with
its SHA-256, and the corner's SPEF lies in that run's folder, written after
the database and before the report); a missing or stale extraction fails
the corner with its reason, and the placement estimate
(`CLOCK_PARASITICS=estimate`) is a tree-stage mode only.
`scripts/signoff_checks.sh --faults` plants a fault for each check, and two
for the extraction (a sign-off folder without its SPEF, and one whose run
read another database): on run 19c's and on release run 20's databases
all eleven were caught. The pin compare (`scripts/pin_compare.py`, against
release 1.1's pin list in `tests/cases/pins_release_1_1.txt`) is a twelfth
check with its own planted fault, one pin moved a track. On run f6's
databases the scan fault first counted as missed, since its generator
followed one buffer of a register's output and chain 3 passed through
another; with the generator following every buffer, all twelve were
caught.

A release is built with `make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_CORES=8` from a clean checkout, and `signoff run
signoff/eq_bank.toml --release` runs on the same database after it has
ended, never beside it: one sign-off run peaked at 11.5 and 12.2 GiB of
summed resident memory (`scripts/peak_memory.sh`, run f7's record run and
release run 22's `--release` run), and in
run f6 a pair of them side by side was stopped by the out-of-memory
killer. At those thread counts two clean builds of one
commit, in folders and environments of different sizes, wrote the same
routed databases; other thread counts were not compared.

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
- `runs/`: the run table (`placement_runs.csv`) and run records; release
  1.0.1 in `runs/release_1_0_1.rst`, the clock baseline in
  `runs/clock_baseline.rst`, the designed tree of release 1.1 in
  `runs/clock_tree_designed.rst`, the south band, the tree trials and
  release run 22 of release 1.2 in `runs/floorplan_south.rst`, and the
  mended RTL of release 1.3 with its first layout in
  `runs/rtl_mend_1_3.rst`, and its clock slew miss, the tree mend and
  run f10 in `runs/clock_slew_1_3.rst`.
