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

![Top floorplan](doc/pictures/layout_r40.png)

The picture shows the routed top of run R40 (428.22 x 214.11 um), the
main branch's layout, with the routed partition of the same run placed
at each of its four instances (`make picture` on R40's build).
The strip along the west edge holds the top's own logic and the two map
macros.
The request and result pins are on the west edge, and the AXI, scan,
clock and reset pins on the south edge next to the strip. Cells are
coloured by the unit of the registers that they connect to, so the
distributor's repeaters show in the channels under each row of
partitions. Inside each partition the six table macros stand at the west
and east edges around the hazard slots.

## Status

The released design is release 1.3 (commit 0eb219b): the table
partition `swl_part` and the top `swl_top` of release 1.2 (run R27),
and revision 2 of the top (the OVFL register at 0x01C and block
identifier 0x53574C02) as an ECO on that top's routed database
(`swl_top_ovfl`, run R31). It is built and signed off from its own
commit: `git checkout 0eb219b`, then `make signoff`. The release run
R33 cloned 0eb219b into an empty folder and ran `make signoff` with no
arguments. It rebuilt both levels equal by checksum to release 1.2
(R29) and the ECO top equal to R31's, signed off all three with
SIGNOFF PASS (28, 29 and 30 groups), passed every own check of the
released top and of the ECO top and both hand-offs, and exited 0.
`signoff run --release` gave SIGNOFF PASS on all three configurations
in that clone (record `runs/release_1_3.rst`).

Release 1.3 carries two defects of the top's register interface: a
CLEAR holds the AXI slave off for its whole length, and an EPOCH write
does not restart the epoch count. The main branch mends both in the
top's RTL and lays both levels out again on the recovery flow of
section Recovery toward release 1.4 (run R40), and applies revision 2
to the new top as an ECO (run R41). Sign-off gives SIGNOFF PASS on all
three configurations of the main branch (section Main branch: register
mends and revision 2). The main branch is not released. The testbench
and its vectors are locked and equal to their locked copies (`signoff
lock` passes).

Release 1.2 (commit 01e710d) stays buildable and signed off: release
1.3's commit rebuilds it unchanged, and at that commit `make top` and
its sign-off are release 1.2's. Release 1.2 keeps margin against the routed result. Each
level pins its own thread count in its make file (eight for the
partition, six for the top), and the count is part of every layout
stage's stamp. The partition's global-route estimate reads the signal
layers' RC from a fit to its extraction (record R24), and its repair
there keeps 15 ps of setup; the top's repair there keeps 11 ps. The
repair on the routed database mends hold misses by slower Vt flavours
too. The partition's routed database is 2.0 ps short of setup at SS
before its repair stage (R27, R29 and R33), against 14.4 ps on R18 and
an aim of 5 ps. The top's is 15.5 ps short on request inputs
(`req_opcode[4]`), which misses the aim (three tops have missed or met
it in different ways, listed below). Records R36 and R37 found that the
report had listed the `core_rst_n` paths first only because their path
group comes first; they routed at +10.9 ps. Release 1.2 was rebuilt in a
new clone on a machine of the same kind (AMD EPYC, 15 cores) and
matched R27 at every stage (R29). Release 1.3 was rebuilt the same way
and matched R29 in every result compared (R33, listed in its release
record, section 1). A routed database can still differ between
machines, which is what the margins are kept for.

Every figure names its run, and the run records in `runs/` name the
commits they used. The figures below come from run R27 (repair stages
and sign-off of commit accdc6a, own checks at accdc6a and 0304893), from
the release runs R29 (commit 01e710d) and R33 (commit 0eb219b), whose
databases of the released levels are equal, and for the ECO top from
R31 and R33, whose databases are equal.

The targets are compared with the measured figures in the following
table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 groups | R27 sign-off (accdc6a); R29 `signoff run --release` (01e710d); R33 `make signoff` and `--release` (0eb219b) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 groups | R27 sign-off (accdc6a); R29 see Release 1.2; R33 `make signoff` and `--release` (0eb219b) |
| Throughput | 1.0 request a cycle | 1.0000 | R27 sign-off bench (accdc6a) |
| Latency, request pin to result pin | at most 16 cycles | 12 | R27 sign-off bench, `make latency-check` (accdc6a) |
| Hazard check with forward select | one cycle | one cycle, in the compare cycle | table model, bench `test=repeat` in R27 sign-off (accdc6a) |
| Setup at SS, 1.0 GHz, partition | WNS >= 0 | +10.0 ps | R27 sign-off (accdc6a), R29 release sign-off (01e710d) |
| Hold, partition | >= 0 | +5.1 ps at FF | R27 sign-off, R29 release sign-off |
| Setup at SS, top | WNS >= 0 | +10.7 ps | R27 sign-off (accdc6a) |
| Hold, top | >= 0 | +5.7 ps at FF | R27 sign-off (accdc6a) |
| Routed setup before the repair stage, partition | within 5 ps at SS | -2.0 ps (R27, R29); -14.4 ps (R18) | flow reports of R27 (867cbf8) and R18 |
| Routed setup before the repair stage, top | within 5 ps at SS | -15.5 ps (R27, R29, on their own views); -4.5 ps (R28, on R18's views); -16.8 ps (R22) | flow reports of R27 (accdc6a), R28 (034335c), R22 (6c16c41) |
| Vt swaps of the repair stage | (figure) | partition 49 (R27, R29), 209 (R18); top 129 (R27, R29), 37 (R28), 30 (R22) | R27 and R29 (accdc6a and 01e710d), R28 (034335c), R18, R22 |
| Clock-pin slew at TT | at most 60 ps | 46.6 ps partition, 22.3 ps top | R27 sign-off (accdc6a) |
| Slew, top | library 320 ps, partition view 100 ps | no pin over its limit | R27 sign-off (accdc6a) |
| Partitions against the strip's registers | within 30 ps | +3.0 to +11.2 ps at SS, +3.0 to +18.1 ps at FF (pass) | R27, `make clock-report` (accdc6a) |
| Flat timing, both levels | >= 0 | setup +10 ps at SS, hold +5 ps at FF (pass) | R27, `make flat-timing` (accdc6a) |
| Hand-off views against flat timing | within 2 ps | within 0.144 ps, both levels, SS, TT, FF (pass) | R27, `make handoff` in the R27 clone |
| SLVT share | at most 28% | 14.9% partition, 9.0% top | R27, `scripts/vt_share.py` (accdc6a) |
| Static IR, partition share | 0.5% | 0.40% | R27 sign-off (accdc6a) |
| Static IR, top share | 1.9% | 0.99% | R27 sign-off (accdc6a) |
| IR at 1.25 times peak, per rail | 3% | VDD 1.537% (u_part3), VSS 1.742% (u_part1) | R27, `make ir-at-peak` (accdc6a) |
| Partition utilization at floorplan | 52 +- 2% | 52.0% | CI floorplan check of fbbaad6 |
| Partition cells | about 26,000 planned | 30,882 synthesized, 40,711 placed | R27 sign-off (accdc6a) |
| Top cells of its own | about 15,000 planned | 16,697 synthesized, 26,713 placed | R27 sign-off (accdc6a) |
| Mutants, partition draw | survivors get tests | 26 of 30, 19 of 20 | R27 sign-off (accdc6a) |
| Sign-off, ECO top (revision 2) | SIGNOFF PASS | SIGNOFF PASS, 30 groups with `--record`; 31 with the record check (R31); 30 groups, the record check among them, lock not applicable in the clone (R33) | R31 sign-off of the stage of 0d76ed3; `make eco-signoff` at d5270cc; R33 `make signoff` and `--release` (0eb219b) |
| ECO: start cells moved | 0 | 0 | R31 and R33 sign-off (goals) |
| ECO: cells added | 47 to 61 (specification's estimate) | 49 | R31 and R33 sign-off (goals) |
| Setup at SS / hold at FF, ECO top | >= 0 | +7.6 ps / +5.6 ps | R31 and R33 sign-off |
| Own checks and hand-off, ECO top | pass | all pass, view arcs within 0.144 ps, 10 of 10 targeted mutants caught | R31, `make eco-checks` at fc2ea18; R33, `make signoff` (0eb219b) |

## Main branch: register mends and revision 2 (runs R40 and R41)

Two defects of the top's register interface are mended in the RTL of
commit 230d2e0 (record R40):

* The AXI slave took no address while a CLEAR ran, because the core
  side's ready flag followed the sweep bit, which a CLEAR also sets. A
  STATUS read could never see the sweep bit set, and CTRL and seed writes
  were deferred to the CLEAR's end and answered OKAY. The flag now
  follows the core reset and its table sweep alone, and seed and CTRL
  writes while a CLEAR is busy are answered SLVERR and change nothing
  (interface specification, sections 7.1 and 7.3).
* An EPOCH write did not restart the epoch count, so a new length took
  effect only once the old epoch had run out. The control unit now gives
  the sampler a registered EPOCH write strobe, and the count restarts at
  every accepted EPOCH write (section 7.4).

`tb/control_tb.sv` tests both beside the locked bench (`make
control-tests`), and both of its runs fail on a copy of the RTL with the
mends reversed (`make control-tests-bad`). Sign-off's coverage and
mutant checks run it as an extra bench of both top configurations. The
locked bench passes unchanged.

Both levels were laid out again from the main branch in run R40 (RTL
of 230d2e0, flow unchanged since caef6b4, tree of commit 0d05489):
the partition on eight threads and the top on six, on the recovery flow
below. Sign-off (`signoff run --record`, at commit 0d05489's tree with
the configurations of b20cfb9) gave SIGNOFF PASS on both levels (record
R40). The partition equals trial P5 of record R38. Run R41 applied
revision 2 to R40's top with `make eco-source eco-synth top-ovfl`, with
the ECO script of commit e470c24, and signed the ECO top off with
`--record` and ran `make eco-checks` on the same tree (record R41). Its first run hung
two of the four flags on clock leaves behind the event counters' clock
gates, which sign-off's equivalence check refused; the ECO script now
takes only leaves that no clock gate drives, and the second run passed.
The figures are given in the following table.

| Figure | Partition, R40 | Top, R40 | ECO top, R41 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 28 groups | SIGNOFF PASS, 29 groups (crossings 7 of 7 with the narrowed evt_age entry) | SIGNOFF PASS, 30 groups (frozen items unchanged, crossings 7 of 7) |
| Setup at SS / hold at FF | +10.5 / +6.4 ps | +6.5 / +2.2 ps | +6.3 / +2.6 ps |
| Routed setup before the repair stage | -2.6 ps, 13 Vt swaps | -5.6 ps, 11 Vt swaps | ECO stage +9.0 ps after (flow's constraints) |
| Placed cells (synthesized) | 37,632 (30,882) | 23,387 (16,584) | 23,438 (16,741); 51 added, 0 moved |
| Logic power (partition) or own power (top) | 13.05 mW | 7.246 mW | 7.26 mW (cells in the peak window) |
| Static IR | 0.36% | 0.97% | 0.97% |
| core_clk insertion delay, SS / TT / FF | 251.6 / 189.3 / 154.8 ps | 554.5 / 416.3 / 338.7 ps | 554.8 / 416.5 / 338.9 ps |
| SLVT share | 12.5% | 7.6% | 7.6% |
| Scan chains (scan shift and capture) | | 1,325 to 1,741 flops, pass | 1,325 to 1,744 flops (chain 4 takes the flags), pass |
| Clock report, partitions against the strip | | -9.6 to +12.2 ps at SS, -5.1 to +25.9 ps at FF (30 ps allowed) | -9.9 to +11.9 ps at SS, -5.3 to +25.8 ps at FF |
| Flat timing, both levels | | setup +7 ps at SS, hold +2 ps at FF | setup +6 ps at SS, hold +3 ps at FF |
| IR at 1.25 times peak, per rail (3% allowed) | | VDD 1.485% (u_part3), VSS 1.664% (u_part1) | VDD 1.485% (u_part3), VSS 1.664% (u_part1) |
| Hand-off view arcs against flat timing (2 ps allowed) | within 0.155 ps (both levels, `make handoff`) | within 0.155 ps | within 0.155 ps (`make eco-checks`) |

The own checks stamp-check, four-state reset, scan shift through every
chain, latency (12 cycles), SLVT share, clock report and flat timing
passed on R40 at commit 0d05489's tree, and `make ir-at-peak`, `make
handoff` and `make picture` on the same build at commit 0145305.
`make eco-checks` passed every step on R41 (four-state reset, scan
shift, latency, 10 of 10 targeted mutants, clock report, flat timing,
IR at 1.25 times peak, SLVT share and the hand-off of the ECO top).
The top's hold of +2.2 ps and setup of +6.5 ps pass sign-off but fall
short of the +5 and +10 ps that release 1.3 kept.

## Recovery toward release 1.4

Release 1.4 is to keep release 1.3's function, outlines, pins and
sign-off margins with fewer cells and less power. Records R34 and R35
read release 1.2's levels (R27, from the release run R33's equal
databases) and say where the cells and the power go. Record R36
measured what the global-route estimate loses against the extraction
at FF as well as at SS, and record R37 traced the top's mode stage.
The main branch now holds the fixes that these records point to, and
record R38 gives the trials that judged them.

* The flow holds data transitions to 200 ps in the partition and
  150 ps in the top, in place of 100 ps (the partition views keep
  100 ps at every input). A limit of 100 ps cost
  the partition 8,541 buffers at global placement, 3.88 mW of its
  13.87 mW of logic power.
* Hold is repaired to 0 ps at the tree stage and to its margin once at
  global route: 12 ps in the partition (R36: 11.3 ps lost at worst), and
  10 ps in the top's global route, mode stage and OVFL ECO (R36: 7.6 ps
  lost, against 20 ps kept until now in the mode stage). The
  partition's setup margin there is 18 ps (R36: 22.5 ps lost at worst).
* The top's mode stage reads its constraints after the parasitics, so
  that its port budgets count from the register that routing times
  against; read before them, the register was 13.9 ps early at SS (R37).
* The top's tree is built of BUFx8 and BUFx12f below a BUFx24 root, in
  place of BUFx24 at every level (R35: 482 BUFx24, 2.76 mW). The
  partition keeps the tree builder's own buffers, since with BUFx8
  leaves a scan hop routed 4.3 ps short of hold (trial P2).
* The repair stage on the routed database swaps Vt on hold paths below
  5 ps at FF, tries the launching flop last, and gives a cell that the
  Vt sequence sized up its master back.
* Sign-off records the partition's logic power, the top's own power and
  the cells placed after synthesis as goals without bounds.
* `make signoff` checks every stage stamp of both levels after the
  builds, and of the ECO stage after it is built.

The cells added after synthesis (placed cells less synthesized cells)
and the power of the peak window are compared in the following table.
R27's figures come from records R34 and R35; the trials' from record
R38. Trial P5 ran the partition flow of commit aee0749 (its transition
limit and tree; margins and repair stage of 5676774) on four threads,
and trial tC the top flow of commit 5676774 on R27's partition views,
so a build of the main branch will differ in detail.

| Figure | Partition, R27 | Partition, trial P5 | Top, R27 | Top, trial tC |
|---|---|---|---|---|
| Cells placed after synthesis | 9,829 | 6,750 (-31.3%) | 10,016 | 6,689 (-33.2%) |
| of them placement buffers (`place*`) | 8,541 | 6,323 (at global route) | 3,150 `wire*` | 2,210 `wire*` |
| of them hold cells (`hold*`) | 2,802 | 2,384 (at global route) | 4,649 | 2,319 |
| Logic power (partition) or own power (top), mW | 13.87 | 13.05 (-5.9%) | 7.823 | 7.273 (-7.0%) |
| Clock network, mW | 2.31 | 2.35 | 3.42 | 3.12 |
| Registers, mW | 1.93 | 1.86 | 2.38 | 2.32 |
| Combinational, mW | 8.55 | 7.78 | 2.02 | 1.84 |
| SLVT share | 14.9% | 12.5% | 9.0% | 8.7% |
| Setup at SS / hold at FF, sign-off | +10.0 / +5.1 ps | +10.5 / +6.4 ps | +10.7 / +5.7 ps | +18.5 / +5.6 ps |
| Routed setup before the repair stage | -2.0 ps | -2.6 ps | -15.5 ps | +9.3 ps |

The targets of release 1.4 stand as follows. None of them is met by a
signed-off build of the main branch yet.

| Target (against R27) | Limit | Best measured | Run | State |
|---|---|---|---|---|
| Logic power, partition | at most 12.76 mW (8% below 13.87) | 13.05 mW (P5; 13.22 mW with a 150 ps limit, P4) | R38 trials P5 and P4, sign-off | open |
| Own power, top | 8% below R27 | 7.273 mW own, 7.0% below 7.823 (7.54 mW with the maps' Liberty rows, 6.8% below 8.09) | R38 trials tA and tC, sign-off on R27's partition views | open |
| Cells placed after synthesis | 25% fewer at each level | partition 31.3% fewer (P5); top 33.2% fewer (tC) | R38 | met in trials |
| SLVT share | no higher than 14.9% and 9.0% | 12.5% (P5), 8.7% (tC) | R38 | met in trials |
| Setup at SS, sign-off | at least +10 ps at each level | partition +10.5 ps (P5); top +18.5 ps (tC) | R38 | met in trials |
| Hold at FF, sign-off | at least +5 ps at each level | partition +6.4 ps (P5); top +5.6 ps (tC) | R38 | met in trials |
| Routed setup before the repair stage | within 5 ps at SS | partition -2.6 ps (P5); top +9.3 ps (tC) | R38 | met in trials |
| ECO top setup / hold | at least +7.5 / +5 ps | script applied to trial tA's top: 51 cells added, 0 moved, 0 routing violations; not signed off | R38 | open |
| Outlines, pins, macros, own checks, `make handoff`, IR at 1.25 times peak | unchanged | not run on the main branch's flow | | open |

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
  in runs displace and age, and 101 and 12 are answered by proofs. Mutant
  15 is caught by a proof of the arbiter's priority pointer rules, which
  pdr proves on the design and which bound a read's wait under walk
  steps at 204 cycles, within the 240 of the interface specification
  (`make mutant-proofs`, specification section 9.1.4).
* Constraints for the func, capture and shift modes at both levels. The
  top times scan_out at the core rate in func and capture too, where the
  chains meet the 400 ps output budget (+16.0 ps at SS on R22), so the
  top's sign-off constraints carry no false or multicycle path. The
  flow's own constraints give the scan_en paths ten cycles of the
  capturing clock, and the scan simulation asserts that scan_en keeps
  that distance from every capture edge (specification section 8.2).
  Sign-off's shift mode times the same paths at the shift period without
  an exception (shift setup passes, +4.42 ns at SS on R22).
* The table partition is signed off (run R27 after its repair on the
  routed database, rebuilt equal by R29): SIGNOFF PASS with setup
  +10.0 ps at SS, hold +5.1 ps at FF, clock-pin slew 46.6 ps at TT and
  IR 0.40%. Its SRAMs are clocked by one buffer per way, taken from the
  level above the leaves and standing on an M5 strap pair, the flow
  holds data transitions to 100 ps, and 49 Vt swaps on the routed
  database closed its last 2.0 ps of setup and its hold (`make
  part-eco`, which `make part` runs).
* The top is signed off (run R27 after its repair on the routed
  database, rebuilt equal by R29): SIGNOFF PASS with setup +10.7 ps at
  SS, hold +5.7 ps at FF, clock-pin slew 22.3 ps at TT, IR 0.99%, no drc
  violation, and lvs passing as sign-off traces it (ASAP7 has no LVS
  deck). Its flow fences its own cells in the strip, buffers the
  two-row nets at the channel mouths, builds a clock trunk to the
  partition pins, balances the partitions again on the global routes,
  repairs hold under every mode with a delay chain where the resizer
  stops, and holds the partition pins to 70 ps in its own copies of the
  views. 129 Vt swaps on the routed database closed its last 15.5 ps of
  setup (`make top-eco`, which `make top` runs).
* Margin against the routed result. Record R24 measured the global-route
  estimate against the extracted routing over the worst 200 endpoints.
  The partition's estimate was 10.0 ps optimistic on the mean (12 ps on
  the SRAM pins, worst -30.5 ps), from layer capacitance 11 to 20% low
  on M4 and M6 and from the clock, and the top's was 11.4 ps pessimistic
  on the mean with a worst of -15.7 ps. The partition's estimate now
  reads `flow/common/route_rc.tcl`, its repair at global route keeps
  15 ps, and the top's keeps 11 ps. R27 routed the partition at -2.0 ps
  and R28 the top at -4.5 ps.
* Thread counts are pinned for each level (`PART_CORES`, `TOP_CORES`)
  and are part of every layout stage's stamp.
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
  pins' tree arcs carry the partitions' internal latency. Each corner's
  view is written in a session of its own. Every stage of the top that
  times it lists the views among its stamp's inputs.
* Own checks, each seen to fail on a bad input (`make own-checks-bad`,
  20 cases, two of them for `scripts/gds_digest.py` and two for
  `scripts/stamp_check.py`, and the bad targets of the scan, latency,
  mutant and CI checks), pass on R27 and on R33's equal rebuild: scan
  shift and capture simulation through every chain, uncontended latency
  (12 cycles), SLVT share (14.9% and 9.0%), clock report (partitions
  +3.0 to +11.2 ps at SS and +3.0 to +18.1 ps at FF from the strip's
  registers, against 30 ps), flat timing (+10 ps setup, +5 ps hold), IR
  at 1.25 times the peak-window power (worst 1.742% on VSS at u_part1,
  against 3%) and the four-state reset check.
* `make handoff` writes the GDS, LEF, Liberty and its early twin per
  corner, netlist, SPEF, mode SDCs and pin order of both levels into
  `build/handoff`, and passes every check on R18 and R22: the delivered
  files are those that sign-off judged, the LEF matches the layout, and
  every view arc lies within 0.144 ps of flat timing of the delivered
  netlist and SPEF on R27 (2 ps allowed).
* CI takes the partition only through global placement and scan stitch,
  and runs that lane beside the function checks.
* Revision 2 as an ECO on the top of release 1.2 (records R30 and R31):
  patches, patched bench and synthesis, the ECO script with every
  unchanged net held, its sign-off with SIGNOFF PASS and its own checks
  (section below).
* Release 1.3 (commit 0eb219b, record `runs/release_1_3.rst`): the
  clean-checkout `make signoff` of R33 rebuilt both released levels
  equal to release 1.2 and the ECO top equal to R31's, and passed every
  step of both released levels and of the ECO; `signoff run --release`
  gave SIGNOFF PASS on `swl_part`, `swl_top` and `swl_top_ovfl` in the
  clone. The first release run of release 1.3 (R32, on 88f4197) found a
  stale stamp of the top's tree stage, which made the ECO's make begin
  to build the top's tree again (record R32, mended in 0eb219b); in R33
  the ECO's steps rebuilt nothing of the top.
* Register mends of the top (commit 230d2e0, tests in
  `tb/control_tb.sv`) and both levels laid out again (R40), with
  revision 2 as an ECO on the new top (R41): SIGNOFF PASS on
  `swl_part` (28 groups), `swl_top` (29) and `swl_top_ovfl` (30), each
  with `--record`, and the own checks and hand-offs of section Main
  branch: register mends and revision 2.
* `make stamp-check` (commit e4697a0) compares each stage stamp of a
  built tree with the one that a fresh make computes, and its bad case
  rebuilds R32's fault in a small make file. On R33's clone after the
  run, `scripts/stamp_check.py` found the 19 stamps of both levels equal
  (20 with the ECO stage's). On the main branch it is a step of `make
  signoff` (commit 9e16946), after the builds, and of the ECO's steps
  after the ECO stage; release 1.3's commit does not run it. CI, which
  takes the partition only, does not run it on a build.

Open, each with its figures in the run records:

* The ECO stage's two attempts follow from the router's result on three
  threads; at another thread count the first attempt may name other
  held nets, or none. The integration notes of revision 2 (in the
  patched copy of `make eco-source`) give the ECO top's figures from
  R41 on the main branch; release 1.3's are R31's, which R33 repeated.
* The top of R27 routed 15.5 ps short of setup before its repair stage,
  on request inputs (`req_opcode[4]`) whose hold buffers the mode stage
  inserts after the setup repair at global route (record R37; earlier
  records named the `core_rst_n` paths, which routed at +10.9 ps). Three
  tops of release 1.2's flow have missed or met that aim in different
  ways: R22 with no margin (-16.8 ps), R28 with 11 ps on R18's views
  (-4.5 ps) and R27 with 11 ps on its own views (-15.5 ps). The flow of
  the main branch routed trial tA at +9.9 ps (record R38).
* The repair stage on the routed database has a second means where Vt
  swaps run out: sizing of the cells on the failing paths, legalized
  alone, with their nets routed again (R26). It does not converge today.
  An incremental detailed route on any routed database of this flow
  starts with about 170 spacing violations in nets that it did not
  change, because short M2 jogs between via pads are not read back from
  the database, and it then stops on pins without access points near
  the SRAMs after 37 minutes a round. The same start stopped R18's full
  repair and the OVFL change on the top (R25). The ECO script now avoids
  it by holding every unchanged net as fixed wiring (R30); the sizing
  session does not use that yet.
* The top's sign-off reads the partition's late view at every corner, so
  the hold of paths out of a partition is judged by flat timing of both
  levels (+5 ps at FF on R27), not by sign-off with the early twins.
* Partition mutants 22 and 24 survive. Each changes only the order of
  table work or the timing of gap bubbles, which the interface
  specification leaves free, and every rule of the interface holds on
  them (specification section 9.1.4, `make mutant-survivors`). Mutant
  12 is answered by a proved property and an argument. Its direct miter
  stays undecided on dprove and on pdr alone within 20 minutes (`make
  mutant-proof-12-engine`). The pointer rules that catch mutant 15 are
  proved by pdr and dprove; k-induction on z3 left them undecided after
  900 s.
* Refusal rate at the peak load, 47 of about 686 first-sight keys
  (review case C1); no goal bounds it.
* The partitions' constant evt_age bits 1 to 3 are listed as a static
  crossing, which sign-off takes on the reason alone.
* The repair at global route on the corrected estimate took 58 minutes
  on R27 against 17 on R18, and stopped at +4.1 ps of its 15 ps margin.
* The main branch's builds R40 and R41 (section Main branch: register
  mends and revision 2) are signed off, but the main branch has had no
  clean-checkout `make signoff` and is not released. A clean clone's
  `make part` of commit 0145305 did not equal R40's partition (11 Vt
  swaps against 13, final netlist three lines apart; record R41), so
  the main branch's rebuild is not shown equal. Its top keeps
  +6.5 ps of setup and +2.2 ps of hold, below release 1.3's margins, and
  routed 5.6 ps short before its repair stage; u_part3's registers sit
  +25.9 ps after the strip's at FF, against the clock report's 30 ps.
* The ECO stage's flags are placed by their anchors and then hung on
  the nearest ungated leaf, so a flag can stand far from its leaf's
  driver (flag 3 of R41: 21.8 um, 0.9 ps after its leaf's other sinks).
* A DELETE's time is bounded for each search, and the RTL sets no limit
  on how often a walk makes it search again (record R39). The bounds of
  R39 are derived from the RTL, not proved.
* Top mutant 106 (the lost reset of the control unit's quiet counter)
  survives sign-off's draw; by reasoning, not proof, no run can tell it
  from the design (record R40).

## Release 1.3

Release 1.3 is commit 0eb219b: release 1.2's levels unchanged, and
revision 2 of the top as an ECO on release 1.2's routed top (section
below). The release run R33 cloned it empty, linked `build/` to an
empty cache folder, and ran `make signoff` with no arguments on a
machine of the project's kind (AMD EPYC, 15 cores). It was made in two
parts: the session that ran it ended at 18:16 (UTC, 27 December) during
the top's global route, with the partition built and the top built
through its clock tree; the only stage left half done had written a
`.tmp.log` and no result, and a second `make signoff` in the same clone
ran the top from that stage on and everything after it (18:33 to
20:57), rebuilding no stage that was complete.

* Both released levels came out equal by checksum to release 1.2 (R29)
  and the ECO top to R31's trial 29 (final database, DEF, netlist, SDC;
  GDS and SPEF but for their date stamps).
* `make signoff` exited 0 with no failed step: SIGNOFF PASS on the
  partition (28 groups), the top (29) and the ECO top (30, its frozen
  items, goals and record check among them); every own check of the
  released top and of the ECO top (four-state reset, scan shift through
  every chain, 874 and 1996 shifts, 1999 on the ECO top; latency 12
  cycles; clock report; flat timing, +10 ps and +8 ps setup at SS, +5 ps
  hold at FF; IR at 1.25 times peak, 1.742% worst; SLVT share 14.9%,
  9.0% and 9.0%); the ten targeted mutants of the change, all caught;
  and both hand-offs.
* `signoff run --release` in the clone gave SIGNOFF PASS on `swl_part`
  (28 groups), `swl_top` (29) and `swl_top_ovfl` (30). The clone has no
  copy of the locked limits beside it, so lock had nothing to compare
  there; `--only lock` in the working checkout, whose `signoff/` folder
  equals 0eb219b's, passed it for all three.

The release record is `runs/release_1_3.rst`. No new layout picture was
drawn: the released top equals R27's (`doc/pictures/layout_r27.png`),
and the ECO top equals R31's (`runs/r31_ovfl.png`).

## Release 1.2

Release 1.2 is commit 01e710d: the flow with pinned thread counts, the
corrected estimate and the margins above. The release run R29 cloned it
empty, linked `build/` to an empty cache folder, and ran `make signoff`
with no arguments on a machine of the project's kind (AMD EPYC, 15
cores, shared with other runs). Both levels came out equal by checksum
to run R27 (synthesized and final netlists, Vt swaps, partition views):
the partition in about two hours, the top in about 90 minutes.
`make signoff` gave SIGNOFF PASS on the partition (28 groups) and on
the top (29 groups), and every own check passed: four-state reset, scan
shift and capture (874 and 1996 shifts), latency (12 cycles), clock
report, flat timing (+10 ps setup, +5 ps hold), IR at 1.25 times peak
(1.742% worst), SLVT share (14.9% and 9.0%) and `make handoff`.
`signoff run --release` ran beside it in the clone and gave SIGNOFF
PASS on both levels; its lock check had nothing to compare there, and
`runs/signoff.csv` still holds release 1.1's figures, against which the
record check passed. The release record is `runs/release_1_2.rst`, and R27's
record `runs/r27_part_corrected_estimate.rst` gives the stage figures.
`make picture` drew R27's routed top in `doc/pictures/layout_r27.png`,
and its IR report at 1.25 times peak is excerpted in
`doc/pictures/ir_at_peak_r27.txt`; the drop maps without a run in their
name are still release 1.1's.

## Revision 2 as an ECO (released in 1.3)

A register that shows, bit per partition, whether the partition has
counted a table overflow since software last cleared it (OVFL at
0x01C, set wins over a clear in the same cycle, core reset only) and a
block identifier of 0x53574C02 are made as an ECO on the routed top of
release 1.2. The frozen RTL, bench and documents stay as they are, so
`make` still rebuilds release 1.2 unchanged. The change is a set of
patches in `eco/patches` that `make eco-source` applies to a copy
(whose design.json it points at the copy, since sign-off reads those
files from the project's root), on which `make eco-bench` runs the
whole bench (12 of 12 pass, the frozen RTL fails the new checks) and
`make eco-synth` synthesizes the patched top with the frozen settings.
The specification patch gives the estimate of the hand change (47 cells
of the function and up to 14 hold or delay cells), written after the
first trial of the script, not before it.

`eco/top_ovfl.tcl` (`make top-ovfl`, three threads) adds the cells to
the routed top by query without moving a cell. It places every new cell
on the nearest free site where its own shapes keep the layers'
clearance from the existing wiring (minimum spacing side by side,
end-of-line keep-out end to end, corner spacing corner to corner) and
each of its pins has a clear way up, hangs the flags on the nearest
core_clk leaves and stitches them into the nearest top segment. The
route holds every unchanged net as fixed wiring (`eco/hold_wires.tcl`),
writes each one back from its own DEF routing and checks that none
changed (bad case: `make top-ovfl-hold-bad`). Where the route leaves a
short between a new net and a held one, the script names the held net
and stops, and make runs the stage again from the start database with
that net routed again too (up to three attempts).

Record R31 gives the last six runs of the stage (R30 the first 23). On a
copy of R27's top (equal to release 1.2's) the last one took about 30
minutes on three threads: the first attempt left two M2 shorts against
the held nets `_12664_` and `_08900_`, and the second, with those two
routed again, converged in four passes. It added 49 cells (2 of them
hold buffers), moved none, routed 96 nets again on M1 to M7 (94 whose
connections changed and those two), and kept setup +10.1 ps at SS and
hold +4.8 ps at FF over the whole top in the flow's reports. The top
segment of chain 6 grows from 504 to 508 flops. `runs/r31_ovfl.png`
shows the new cells and nets in the strip (`make eco-picture`).

Sign-off of the ECO (`signoff/swl_top_ovfl.toml`, the locked top limits
with its own [frozen] table and goals) gave SIGNOFF PASS with `--record`
on that database (R31, stage of commit 0d76ed3): 30 groups, the frozen
items unchanged (the clock tree but for the four flags, M8, M9, V7 and
V8), no start cell moved, 49 cells added against the estimate of 47 to
61, setup +7.6 ps at SS, hold +5.6 ps at FF, IR 0.99%, no router or
deck violation. Setup is 3.1 ps below the released top's on an input
path that the ECO does not touch: the four flags moved the mean clock
arrival from which sign-off counts the port budgets onto another
reference register. No mutant of sign-off's draw fell in the new logic,
so `make eco-mutants` keeps ten targeted mutants of it, and the patched
bench catches all ten.

`make eco-checks` on the same database passed the four-state reset
check, scan shift through every chain (chain 6 with 1,744 flops), latency
(12 cycles), the clock report, flat timing (+8 ps setup, +5 ps hold), IR
at 1.25 times peak (1.742% worst) and the SLVT share (9.0%), and `make
handoff` of the ECO top built its views with every arc within 0.144 ps
of flat timing. Its judged-files check of the ECO top failed in that run
because the copy's build folder lay outside the project's root, where
sign-off names no inputs. The check now reads the configuration's
[vars]. A second sign-off through a link inside the root (`make
eco-signoff`) passed 31 groups, the record check among them, and the
hand-off on it passed every check, the judged files of the ECO top
included. `make eco-checks` as a whole then passed on that run at
commit fc2ea18, the targeted mutants among its steps (record R31).

On the main branch the same stage runs on R40's top (record R41). Its
first run there hung flags 2 and 3 on the leaves of two event
counters' clock gates, which sign-off's equivalence check refused (the
flags' next states differ from the synthesized netlist), since the
script took every core_clk register's clock net as a leaf. The script
now keeps only the leaves that the core_clk port reaches through
buffers and inverters alone, and fails when none is left (commit
e470c24). The second run added 51 cells (4 of them hold buffers),
moved none, routed 98 nets again (2 of them held nets named by M2
shorts in the first attempt) and took about 49 minutes on three
threads; its sign-off and checks are in section Main branch: register
mends and revision 2. Release 1.3's ECO top took numbered leaves of the
register tree (record R31) and passed the same equivalence check.

`make signoff` now runs the ECO beside the released levels' steps:
`make eco-source eco-synth top-ovfl`, `make eco-signoff` and `make
eco-checks`, whose log it prints at the end. The release run R33 of
release 1.3 ran them on a clean checkout, with the figures above
(section Release 1.3).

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
| `make signoff` | Both levels, then `signoff` on each and every own check, and beside them the ECO with its sign-off and own checks; fails if any step fails |
| `make part-place`, `make top-place` | A level through placement |
| `make part-eco`, `make top-eco` | Repair on the routed database by Vt swaps for setup and hold, then sizing where the swaps run out (run by `make part` and `make top`) |
| `make handoff` | Hand-off views of both levels and their checks in `build/handoff` |
| `make mutant-tests`, `make mutant-proofs`, `make mutant-survivors` | Tests and proofs for the partition's mutants, and every run on the three that pass the bench, with their bad cases |
| `make mutant-proof-15-pointer`, `make mutant-proof-15-wait`, `make mutant-proof-12-engine` | The arbiter's pointer rules (proved, mutant 15 fails), mutant 15's wait beyond 240 cycles, and mutant 12's direct miter on pdr |
| `make scan-shift-sim`, `make latency-check` | Scan shift and capture through every chain of the final netlists, with the scan_en assertion; uncontended latency |
| `make control-tests`, `make control-tests-bad` | The register bench's CLEAR and epoch runs on the RTL, and on a copy with the mends of commit 230d2e0 reversed, where both must fail |
| `make clock-report`, `make flat-timing`, `make ir-at-peak` | Own checks on the final layouts and sign-off results |
| `make own-checks-bad` | Each own check on its bad input, which must fail |
| `make top-ir-trial` | Grid-only IR trial of the top floorplan |
| `make model` | Both Murphi models |
| `make picture` | `doc/pictures`: the routed top, one partition and the drop maps of the last `make ir-at-peak` |
| `signoff run signoff/swl_top.toml` | Sign-off of the top |
| `make eco-source`, `make eco-bench`, `make eco-synth` | Revision 2: the patched copy of the sources, its bench and its synthesis |
| `make top-ovfl` | Revision 2 as an ECO on the routed top, in `build/top_ovfl` (records R30, R31) |
| `make eco-signoff`, `make eco-checks` | Sign-off of the ECO top in `build/signoff/swl_top_ovfl`, and every own check and the hand-off on it (`build/checks_ovfl`, `build/handoff_ovfl`) |
| `make eco-mutants`, `make eco-mutants-bad`, `make eco-picture` | Targeted mutants of the OVFL logic on the patched bench, their bad case, and the picture of the ECO's cells |
| `make top-ovfl-hold-bad`, `make eco-design-json-bad` | Bad cases of the ECO's held-net check and of the copy's design.json |
| `make stamp-check` | Each stage stamp of the built levels against a fresh make's, which would build the stage again if they differ (bad cases in `make own-checks-bad`) |
| `openroad -python -exit scripts/cell_classes.py LEVEL RESULTS ECO_RESULTS LOGS OUT --report REPORT` | Every placed cell of a built level by the stage and tool that added it, with sign-off's cell figures reconciled (record R34) |
| `python3 scripts/power_groups.py build/signoff/NAME --config signoff/NAME.toml --synth SYNTH` | Sign-off's power of a level by group of cells, with clock-gate shares from the workload (record R35) |
| `scripts/route_correlation.tcl` with `CORR_CHECK=hold`, `scripts/mode_stage_timing.tcl` | Global-route estimate against routing at FF (record R36); the top's timing and hold cells around the mode stage (record R37) |
| `python3 scripts/gds_digest.py A.gds B.gds` | Whether two GDS streams are equal apart from their date stamps (bad cases in `make own-checks-bad`) |

CI takes the partition through global placement and scan stitch
(`3_3_place_gp.odb`), which its checks, early sign-off run, placed scan
shift and partition views read, and runs that lane beside the function
checks. `bash .ci/run` on a clean clone of commit 1d6fb09, with HOME set
to an empty folder, passed all 16 steps in 22.6 minutes with no other
run; on commit 570bd2a it had taken 27.2 minutes beside a sign-off run.
On commit 2671edb of the main branch, with the recovery flow, it passed
all 16 steps in 13.7 minutes.

Each level's flow runs at its own pinned thread count (`PART_CORES` = 8,
`TOP_CORES` = 6), whatever `NUM_CORES` says; `NUM_CORES` sets the
threads of sign-off and the checks. A routed database can still differ
between machines of the same kind, which is what the margins of the
repairs before routing are kept for.

`build/` may be a link to a cache folder. `make` rebuilds every result
from the committed files, and a stage is redone when the content of its
inputs changes.
