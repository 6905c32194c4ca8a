# Ishim-SWL

Ishim-SWL is the subscriber-sampling whitelist engine of one 800 Gb/s
ingress pipe of a mobile visibility broker. It takes one 88-bit request a
cycle at 1.0 GHz, decides on first sight whether a subscriber is sampled,
holds that decision in a cuckoo table so that every later tunnel of the
subscriber gets the same answer, and returns a 32-bit result in request
order. It is built in ASAP7 as a top level (`swl_top`: request and result
stages, identity hash, sampler with two 256x32 bucket maps, shard
distributor and merge, AXI4-Lite control at 500 MHz) around four
instances of one hardened table partition (`swl_part`: three ways of two
256x64 macros, eight hazard slots, walk, delete, age and clear engines).

![Top floorplan](doc/pictures/layout.png)

The picture shows the routed top of run R22 (428.22 x 214.11 um) with the
routed partition of run R18 placed at each of its four instances. The
strip along the west edge holds the top's own logic and the two map
macros. The request and result pins are on the west edge, and the AXI,
scan, clock and reset pins on the south edge next to the strip. Cells
are coloured by the unit of the registers that they connect to, so the
distributor's repeaters show in the channels under each row of
partitions. Inside each partition the six table macros stand at the west
and east edges around the hazard slots.

## Status

Both levels are signed off, and every own check and every hand-off check
passes. `signoff` gives SIGNOFF PASS on the table partition `swl_part`
(run R18 after its Vt repair on the routed database) and on the top
`swl_top` (run R22, built on the partition views with timed output arcs
and repaired by Vt swaps on its routed database). `make handoff` passes
at both levels: the delivered files are those that sign-off judged, the
LEF matches the layout, and every arc of each timing view and its early
twin lies within 0.11 ps of flat timing (2 ps allowed).

Release 1.0 (commit a0ff9bf, clean-checkout run R21) was made on the
top of run R20, whose hand-off views failed the view-arc check. The
views were then written again with timed output arcs, and the top was
rebuilt on them as R22. The clean-checkout run of the present commit is
given in the release section.

Every figure names its run, and the run records in `runs/` name the
commits they used. The partition figures come from run R18 (flow of
commit bfe33cc, from R15's build of commit 4183690), whose database
release run R21 rebuilt from a clean checkout; its sign-off was run
again on commit 6c16c41 with the same figures. The top figures come from
run R22 (flow of commit 6c16c41) with its sign-off on commit 6c16c41.
The own checks and `make handoff` ran on R18 and R22 at commit 6c16c41.
The release run R23 (commit ba6f072) rebuilt both databases equal by
checksum and gave the same sign-off figures.

The targets are compared with the measured figures in the following
table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 groups | R18 with Vt repair, sign-off of 6c16c41 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 groups | R22 with Vt repair, sign-off of 6c16c41 |
| Throughput | 1.0 request a cycle | 1.0000 | R22 sign-off bench (6c16c41) |
| Latency, request pin to result pin | at most 16 cycles | 12 | R22 sign-off bench (6c16c41), `make latency-check` (6c16c41) |
| Hazard check with forward select | one cycle | one cycle, in the compare cycle | table model, bench `test=repeat` in R22 sign-off (6c16c41) |
| Setup at SS, 1.0 GHz, partition | WNS >= 0 | +5.2 ps | R18 sign-off (6c16c41) |
| Hold, partition | >= 0 | +5.3 ps at FF | R18 sign-off (6c16c41) |
| Setup at SS, top | WNS >= 0 | +10.2 ps | R22 sign-off (6c16c41) |
| Hold, top | >= 0 | +3.0 ps at FF | R22 sign-off (6c16c41) |
| Clock-pin slew at TT | at most 60 ps | 46.5 ps partition, 24.1 ps top | R18, R22 sign-off (6c16c41) |
| Slew, top | library 320 ps, partition view 100 ps | no pin over its limit | R22 sign-off (6c16c41) |
| Partitions against the strip's registers | within 30 ps | -14.6 to +3.1 ps at SS, -12.4 to +14.5 ps at FF (pass) | R22, `make clock-report` (6c16c41) |
| Flat timing, both levels | >= 0 | setup +0.005 ns at SS, hold +0.003 ns at FF (pass) | R18 and R22, `make flat-timing` (6c16c41) |
| Hand-off views against flat timing | within 2 ps | within 0.11 ps, both levels, SS, TT, FF (pass) | R18 and R22, `make handoff` (6c16c41) |
| SLVT share | at most 28% | 13.4% partition, 8.5% top | R18, R22, `scripts/vt_share.py` (6c16c41) |
| Static IR, partition share | 0.5% | 0.40% | R18 sign-off (6c16c41) |
| Static IR, top share | 1.9% | 0.99% | R22 sign-off (6c16c41) |
| IR at 1.25 times peak, per rail | 3% | VDD 1.534% (u_part3), VSS 1.738% (u_part1) | R18 and R22, `make ir-at-peak` (6c16c41) |
| Partition utilization at floorplan | 52 +- 2% | 52.0% | CI floorplan check of fbbaad6 |
| Partition cells | about 26,000 planned | 30,882 synthesized, 40,578 placed | R18 (flow bfe33cc, repair fbbaad6) |
| Top cells of its own | about 15,000 planned | 16,697 synthesized, 26,610 placed | R22 (flow 6c16c41) |
| Mutants, partition draw | survivors get tests | 26 of 30, 19 of 20 | R18 sign-off (6c16c41) |

## RTL freeze

The RTL is frozen at commit 82ad159. Its last functional change is the
parallel-pick arbiter of commit 5d2402b, and 82ad159 only rewrote the
arbiter and slot so that Icarus elaborates them (sign-off's equivalence
check proves the new RTL against the routed netlist of run R10). From
here an RTL change needs a reason from a report, a review or a failing
test. The partition outline was set once more after the freeze, from
the frozen RTL's synthesis at 52% utilization, because the first outline
read 54.4% at floorplan in CI (specification, section 4.2). The frozen
outlines are given in the following table.

| Level | Die (um) | Area (um2) | Core (um) |
|---|---|---|---|
| `swl_part` | 171.288 x 96.12 | 16,464 | 169.128 x 93.96 |
| `swl_top` | 428.22 x 214.11 | 91,687 | 426.06 x 211.95 |

## What is closed and what is open

Closed:

* Interface specification, specification, review table and integration
  notes (`doc/`), the last as a datasheet for chip integration.
* Murphi models of the table pipeline and of the register handshake
  (`make model`), both without error.
* Self-checking testbench of twelve runs; all pass on the RTL. Sign-off's
  bench, coverage and mutant checks pass at both levels. The partition's
  own draw catches 26 of 30 over all modules and 19 of 20 in control
  logic (run R18's sign-off). Mutants 102 and 106 are caught by new checks
  in runs displace and age, and 101 and 12 are answered by proofs
  (`make mutant-proofs`, specification section 9.1.4).
* Constraints for the func, capture and shift modes at both levels. The
  top times scan_out at the core rate in func and capture too, where the
  chains meet the 400 ps output budget (+16.0 ps at SS on R22), so the
  top's sign-off constraints carry no false or multicycle path. The
  flow's own constraints give the scan_en paths ten core cycles, the
  shift period, and sign-off's shift mode times the same paths at that
  period without an exception (shift setup passes, +4.42 ns at SS on
  R22).
* The table partition is signed off (run R18 after its repair on the
  routed database): SIGNOFF PASS with setup +5.2 ps at SS, hold +5.3 ps
  at FF, clock-pin slew 46.5 ps at TT and IR 0.40%. Its SRAMs are
  clocked by one buffer per way, taken from the level above the leaves
  and standing on an M5 strap pair, the flow holds data transitions to
  100 ps, and the last 14.4 ps of setup were closed by 209 Vt swaps on
  the routed database, which route nothing again (`make part-eco`).
* The top is signed off (run R22 after its repair on the routed
  database): SIGNOFF PASS with setup +10.2 ps at SS, hold +3.0 ps at FF,
  clock-pin slew 24.1 ps at TT, IR 0.99%, no drc violation, and lvs
  passing as sign-off traces it (ASAP7 has no LVS deck). Its flow
  fences its own cells in the strip, buffers the two-row nets at the
  channel mouths, builds a clock trunk to the partition pins, balances
  the partitions again on the global routes, repairs hold under every
  mode with a delay chain where the resizer stops, and holds the
  partition pins to 70 ps in its own copies of the views. Thirty Vt
  swaps on the routed database closed the last 16.8 ps of setup (`make
  top-eco`, which `make top` runs).
* The partition views carry the 100 ps input limit and take their setup
  checks at that edge with the derates, so flat timing no longer finds
  the configuration bus 116 ps short (R12/R13). Flat timing reads the
  constraints that the top's sign-off resolved, so both count the port
  budgets from the same register, and it passes in every mode at SS and
  FF on R18 and R22 (setup +5 ps inside a partition, hold +3 ps in the
  top).
* Timing views of both levels: each output is timed at every load of
  the table, early and late, with the late values in the view and the
  early ones in an early twin (`<view>_early.lib`, read with
  `read_liberty -min`); input checks are kept for each clock; the clock
  pins' tree arcs carry the partitions' internal latency. The views
  that write_timing_model gives alone had early arcs up to 19.1 ps late,
  late arcs up to 164 ps short at 92 fF, cross-clock setup arcs one core
  period off and tree arcs up to 288 ps short (R18 and R20). Every stage
  of the top that times it lists the views among its stamp's inputs.
* Own checks, each seen to fail on a bad input (`make own-checks-bad`,
  16 cases), on R18 and R22: scan shift simulation through every
  chain, uncontended latency (12 cycles), SLVT share (13.4% and 8.5%),
  clock report (partitions -14.6 to +3.1 ps at SS and -12.4 to +14.5 ps
  at FF from the strip's registers, against 30 ps), flat timing, IR at
  1.25 times the peak-window power (worst 1.738% on VSS at u_part1,
  against 3%) and the four-state reset check.
* `make handoff` writes the GDS, LEF, Liberty and its early twin per
  corner, netlist, SPEF, mode SDCs and pin order of both levels into
  `build/handoff`, and passes every check on R18 and R22: the delivered
  files are those that sign-off judged, the LEF matches the layout, and
  every view arc lies within 0.11 ps of flat timing of the delivered
  netlist and SPEF (2 ps allowed).

Open, each with its figures in the run records:

* The full repair on the routed database (hold buffers and sizing)
  stopped on R18 with 515 routing violations after its second round; it
  closed R12 (run R16, 85 minutes). Both levels' repair stages run the
  Vt-only path.
* The top's hold margin is +3.0 ps at FF (R22), against +7.1 ps on R20.
  The top's sign-off reads the partition's late view at every corner,
  so the hold of paths out of a partition is judged by flat timing of
  both levels (+3 ps at FF), not by sign-off with the early twins.
* Partition mutants 15, 22 and 24 survive. Each changes only the order of
  table work or the timing of gap bubbles, which the interface
  specification leaves free, and every rule of the interface holds on
  them (specification section 9.1.4, `make mutant-survivors`). Whether
  mutant 15 can starve a waiting slot under a stream of walk steps into
  one way is neither shown nor proved. Mutant 12 is answered by a proved
  property and an argument, not a direct equivalence run, which stays
  undecided.
* The flow-only scan_en multicycle rests on the test plan and on
  sign-off's shift mode, not on a proof or a testbench assertion.
* Refusal rate at the peak load, 47 of about 686 first-sight keys
  (review case C1); no goal bounds it.
* The partitions' constant evt_age bits are listed as a static crossing,
  which sign-off takes on the reason alone.
* CI takes 26 to 36 minutes against the 20 it aims at, because the
  partition's placement repair works to the 100 ps transition target.

## Release 1.1

Release 1.1 is commit ba6f072. It carries the timing views with timed
output arcs and early twins, and the top rebuilt on them (R22), with
the partition of release 1.0. The release run R23 rebuilt both levels
from a clean clone, equal by checksum to R18 and R22, and `signoff run
--release` gave SIGNOFF PASS on both in that clone (29 and 30 groups).
`make signoff` as a whole was not run there; its own-check steps ran on
R18 and R22 at commit 6c16c41 on equal databases and all passed. The
release record is `runs/release_1_1.rst`.

## Release 1.0

Release 1.0 is commit a0ff9bf. It delivered the signed-off table
partition and the signed-off top of run R20, with the open items of its
record; its views failed the view-arc check, which release 1.1 mends. The
release run R21 rebuilt both from a clean clone: the partition on
eight threads (equal to R18 after its repair) and the top on six
(equal to R20 after its repair), and `make signoff` on a0ff9bf gave
SIGNOFF PASS on both levels (29 and 30 groups, the record check among
the top's) with every own check passing except the view arcs of `make
handoff`. The clone's build was made in steps on commits ceb9d41 and
f70aecb, whose stage inputs equal those of a0ff9bf, and the last step
rebuilt nothing. `signoff run --release` gave SIGNOFF PASS on the partition
earlier (29 groups, commit fbbaad6) and on the top in the release run's
clone on a0ff9bf (30 groups, 24 minutes on eight threads). The release record is `runs/release_1_0.rst`.

## Using it

The tools are those of the machine image: `signoff` (the project's
sign-off, which judges every level), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and KLayout's Python
module. `make model` also needs Debian's `rumur`.

| Command | Result |
|---|---|
| `bash .ci/run` | The landing checks (the test command), with the partition through global placement |
| `make part`, `make top` | Each level to routed GDS in `build/`, the partition with its views for the top |
| `make signoff` | Both levels, then `signoff` on each and every own check; fails if any step fails |
| `make part-place`, `make top-place` | A level through placement |
| `make part-eco`, `make top-eco` | Vt repair on the routed database (run by `make part` and `make top`) |
| `make handoff` | Hand-off views of both levels and their checks in `build/handoff` |
| `make mutant-tests`, `make mutant-proofs`, `make mutant-survivors` | Tests and proofs for the partition's surviving mutants, and every run on the three that survive, with their bad cases |
| `make scan-shift-sim`, `make latency-check` | Scan shift through every chain of the final netlists; uncontended latency |
| `make clock-report`, `make flat-timing`, `make ir-at-peak` | Own checks on the final layouts and sign-off results |
| `make own-checks-bad` | Each own check on its bad input, which must fail |
| `make top-ir-trial` | Grid-only IR trial of the top floorplan |
| `make model` | Both Murphi models |
| `make picture` | `doc/pictures`: the routed top, one partition and the drop maps of the last `make ir-at-peak` |
| `signoff run signoff/swl_top.toml` | Sign-off of the top |

CI takes the partition through global placement and scan stitch
(`3_3_place_gp.odb`), which its checks, early sign-off run, placed scan
shift and partition views read. On four threads, in a clone of commit
2bb3590 carrying these steps, the steps from part-place to the end
passed in 15.5 minutes (8.8 in the partition's flow), and with the
function steps of the clean-clone run of ba6f072 (10.1 minutes on eight
threads) CI is estimated at 26 minutes, still over the 20 that it aims
at.

`build/` may be a link to a cache folder. `make` rebuilds every result
from the committed files, and a stage is redone when the content of its
inputs changes.
