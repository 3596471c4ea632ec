# MISMI-SAE

MISMI-SAE is the cascade token-pruning attention engine of one compute tile,
built in ASAP7 at 1.0667 GHz. It scores a decode query against the high
nibbles of a 1,024-token INT8 key tile, refetches the low nibbles of the
tokens near the cut, keeps the best 32 tokens, and returns their
softmax-weighted sum of values with a shift-and-add base-2 exponent. Each
query also adds the tokens' normalised probabilities to their importance and
evicts the least important tokens within a set budget. The tile is held in
eight hardened token slices (`token_slice`, two banks of four SRAMs each,
64 SRAMs in all) placed in two rows of four around a spine of top logic
(`mismi_sae`).

![Final top level: eight slices around the spine](runs/mismi_sae_top_k_final.png)

The picture is the final database of run `top-k` (slices grey, the
spine's fillers grey over its cells, spare clusters red, port buffers
blue).

Both levels of both revisions are signed off on the RTL at this
commit. Run `release-m` (`make signoff` on run `top-l`'s build folder,
`runs/mismi_sae_release_m.txt`) ended `SIGNOFF PASS token_slice: 29
passed`, `SIGNOFF PASS token_slice_revb: 30 passed`, `SIGNOFF PASS
mismi_sae: 30 passed` and `SIGNOFF PASS mismi_sae_revb: 30 passed`;
the tops' figures are in `runs/signoff.csv`. Run `top-l` built that
folder from empty at commit `94f7bd9` (the RTL and the build flow's
scripts are the same at this commit). One own check misses, so `make
signoff` exits non-zero: clock skew at SS (see the open items). Release 1.0 is not
declared, and the figures below
name the runs that made them. What stays open is listed at the end.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, link protocols, the query arithmetic bit by bit, settings and status, ordering and reset rules |
| `doc/plan.rst` | structure, query sequence, slice boundary and its timing contract, clocks, resets, floorplan, spares, power grid, scan |
| `doc/design_review.rst` | review findings with their failing cases, fixes and the tests that cover them |
| `model/README.rst` | the reference model, the bench cases and their format |
| `eco/README.rst` | the revision B patch, its gate counts and the spare-cell trial on the routed slice |
| `runs/README.rst` | table of runs and a record of each run that decided something |

## Targets and measured figures

Figures from placement and global routing use estimated parasitics, and the
SRAM timing rests on the kit's typical-only views derated by 10%, so every
figure that involves an SRAM is an estimate.

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.9375 ns at SS, 3% uncertainty, 5% derate | slice +2.9 ps at sign-off; top +6.8 ps at sign-off, +6.5 ps in flat timing across the levels (`top-g`); top from the RTL at head +17.9 ps in its sign-off `slack` check, +2.8 ps in flat timing (`top-k`); +5.7 ps at its final stage and in flat timing (`top-l`), +5.7 ps at sign-off for both revisions (`release-m`) | `slice-8-final`, `top-g`, `top-k`, `top-l`, `release-m` |
| hold | met at SS and FF | slice +12.0 ps (SS) and +4.1 ps (FF) at sign-off; top met at every corner at sign-off (+3.7 ps at FF), +11.8 ps (SS) and +1.9 ps (FF) in flat timing (`top-g`); top from the RTL at head +2.65 ps in its sign-off `slack` check, +6.3 ps (SS) and -5.2 ps at 37 endpoints (FF) in flat timing (`top-k`); +1.5 ps (FF) at its final stage, +6.8 ps (SS) and +0.6 ps (FF) in flat timing (`top-l`), met at every corner at sign-off for both revisions, +1.5 ps at FF (`release-m`) | `slice-8-final`, `top-g`, `top-k`, `top-l`, `release-m` |
| high pass | 512 cycles at 16 lanes, `cycles x lanes` at most 8,192 | 1,024 cycles at 8 lanes, 8,192 | bench `workload` |
| lanes | 8 to 16 | 8, the nearer to 26,000 cells a slice | `lanes` |
| cells a slice | about 26,000 (limit 52,000 x 1.5) | 28,131 at synthesis | `slice-8-final` |
| cells at the top | planned 38,968 by unit (list 12,835, reduce chain 10,807, output buffer 4,174, the rest 11,152), first estimate 18,000 (limit 36,000 x 1.5) | 38,968 at synthesis (`top-g`), 38,957 from the RTL at head (`top-k`) | `lanes`, `top-g`, `top-k` |
| slice utilization | 56%, spares included | 56.2% placed, 60.3% after the tree and repairs (58.3% in the trial `slice-fix`, not taken) | `slice-8-final` |
| channels between slices | at most 8 um | 7.98 um | `top-early` |
| outline | near 2:1 | 598.968 x 329.67 um, 1.817:1 | `top-early` |
| spares | 2% of cell area free after every ECO, one within 15 um of any row point | slice 816 free, 2.24%, worst point 14.3 um; top 1,362 free of 1,414 after its ECO (52 used), 2.35%, 14.1 um (`top-g`), 1,368 free (46 used), 2.33%, 14.1 um (`top-k`), 1,366 free, 2.32%, 14.1 um (`top-l`); revision B trial slice 792 free of 816, 2.18%, 14.3 um | `slice-8-final`, `top-g`, `top-k`, `top-l`, `free-spares` |
| SLVT | at most 25% of cells | slice 18.3% routed; top 15.3% routed (`top-g`), 13.3% (`top-k`), 13.2% of 60,030 cells (`top-l`) | `slice-8-final`, `top-g`, `top-k`, `top-l` |
| revision B stages | 300 ps slack (E4), 100 ps before it (E3) | 478.8 ps and 281.7 ps after both changes, routed and extracted on the slice of `slice-8-final`; the whole slice +0.1 ps at SS | `revb-rounding-spared` |
| revision B changes | under 30 gates each | rounding 16 spare cells, spared slots 8, each alone or both | `revb-rounding`, `revb-spared` |
| routing layers | slices M6, top M7 | slice routed to M6; top to M7 | `slice-8-final`, `top-e` |
| static IR drop | 0.8% slice, 1.2% top | slice 0.63%; top 0.886% at sign-off, with M7 straps every 2.7 um and 2.0 um M8 and M9 (`top-g`); slice 0.629% and top 0.938% at sign-off, a slice cell up to 1.566% of the supply against 2.0% for both levels (`release-m`) | `slice-8-final`, `top-g`, `release-m` |
| DRC and LVS | no error beyond a stock block's | slice: drc and lvs pass, no router marker; top: no router marker, drc (396 of 1,980 windows) and lvs pass (`top-g`, and both revisions in `release-m`) | `slice-8-final`, `top-g`, `release-m` |
| bench and mutants | 12 runs under 40 s, mutants 85% and 70% | top 12 runs in 16.5 s, draw 26 of 30 and 18 of 20; slice 11 runs in 1.1 s, draw 26 of 30 and 17 of 20 | `mutants-cases3`, `slice-bench` |
| coverage | 90% of lines and branches | slice 99.7% and 99.4% by its own bench; top 98.8% and 98.0% | `slice-bench`, CI |

## Building and testing

The project needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, KLayout, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, and the sign-off command `signoff`,
which judges every level. `.ci/run` installs the few Debian packages the
checks use and then calls the test command:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` and
`--only coverage` at the top, `lock,design,bench,coverage,mutants` at the slice, the four-state
reset check, the slice's synthesis and flow through placement and its views,
`signoff run --early` on the placed slice and on the synthesized top, the
floorplan and cell mix checks on the placed slice, the scan shift of the
placed slice, the congestion report names, and the broken-input tests of the own checks. The top's
function runs take 7 cores while the slice's flow takes the other 8, and
the steps that read the placed slice then share those. It ends with a line
`ci: N passed, N failed`, in which a step that did not end counts as
failed, and ended with 21 passed and 0 failed in under 13 minutes in a clean clone at commit `275767d`, beside the top's global routing.

The whole flow runs stage by stage, each stage with its own target and
database under `build/`:

| target | what it builds |
|---|---|
| `make token_slice-gds`, `make token_slice-views` | the slice from synthesis to GDS (8 threads), then its LEF and one Liberty view per corner, each written in a session of its own from the routed slice (`TS_VIEWS_SOURCE=place` writes them from the placed slice, as CI does) |
| `make token_slice-views-cts` | early slice views from the slice's clock-tree stage, with the tree's estimated latency, so that the top can start while the slice routes |
| `make mismi_sae-gds` | the top from synthesis to GDS against the slice's views (4 threads, 8 for global routing and 14 for detailed routing and the ECO, which run alone on the machine), with an ECO on the routed database (`mismi_sae-eco`: threshold-voltage swaps for the slices' clock, setup and hold, then spare-cell repeaters for slew, load and the endpoints of `flow/mismi_sae/eco_hold.pins`, routed again, and setup and hold swaps once more on the rerouted top's own extraction); `TOP_VIEWS` and `TOP_BUILD` pick other views and another build folder, and `TOP_FINAL_VIEWS` the views that the ECO and later stages read |
| `make token_slice-revision-b` | revision B on the routed slice (4 threads, `REVB_THREADS`), the changes of `REVB_CHANGES` (rounding, spared slots, or both) in order, with `revision-b-rtl`, `revision-b-bench` and `token_slice-revision-b-check` (`eco/README.rst`) |
| `make handoff REVISION=a` (or `b`) | the hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, each read back by a check |
| `make signoff` | `scripts/release.sh`: both levels to GDS, then `signoff run --release` on each level and every own check, the slices' jobs beside the top's build and, once they have ended, the tops' jobs in four rounds within the machine's 15 cores and 47 GB, with a table of jobs and stage times |
| `python3 model/gen_cases.py` | the bench cases from the reference model |

Each stage rebuilds when the content of its inputs changes, not their dates.
The slice's flow pins 8 threads and the top's 4 (8 for routing), so a
rebuild repeats the committed runs.

## Own checks

`make signoff` runs each of them but the congestion report names, which reads
scripts, not layouts, on the final databases of both levels. CI
runs those that need no routed top, and every check's test on broken
inputs.

| check | command | what it shows |
|---|---|---|
| four-state reset | `make check-reset` (`check-reset-test` for the broken input) | no control output is X or Z after reset, in Icarus from unknown flops |
| scan shift | `scripts/scan_shift.sh check slice` or `top` (`test` for broken inputs) | a random pattern shifts through every chain traced from the placed netlist |
| floorplan | `scripts/check_floorplan.tcl` (`scripts/test_check_floorplan.sh`) | utilization, orientations, keep-outs, pin edges, channels, outline, layers, scan |
| flat timing | `make check-flat-timing` (`check-flat-timing-test` for broken inputs) | setup and hold slack, failing endpoints and the worst paths across the slice ports, flat in sta at SS and FF in both modes, with the paths from `core_rst_n` through the blocking flops to `q_ready`, `f_ready` and `o_valid` timed and required |
| clock skew | `make check-clock-skew` | clock arrival at the registers on both sides of the slice ports, and the skew between the sides' means against the clock uncertainty |
| cell mix | `make check-cells` (`check-cells-test`, `check-cells-revision-b`) | SLVT at most 25% of cells, free spares at least 2% of cell area and within 15 um of every row point, at each level |
| IR split | `make check-ir` (`check-ir-test`) | static drop from each level's sign-off report, at most 0.8% in the slice and 1.2% at the top |
| congestion report names | `make check-report-names` (`check-report-names-test`) | every name that the flow's scripts give the global router with `-congestion_report_file` is one that `congestion_report_file` in `flow/common/report.tcl` holds for the session, since the router keeps a pointer to the name, not a copy |
| base-layer XOR | `make check-xor` (`check-xor-test`) | every layer below M1 of revision B's GDS equal to revision A's, at the slice and at the top |

## RTL freeze

The RTL was frozen at commit `963ac94`. Since then an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
The slice's RTL is unchanged since the freeze; the spine changed in these
commits:

| commits | change | reason | tops built from it |
|---|---|---|---|
| `3232b14` | `rtl/cfg_ring.sv`: a constant status bit gets its reset | the top's RTL comparison report | none on its own (`top-final` and `top-early` are from the RTL before it) |
| `af3bfa4`, `4a95c9a` | `rtl/mismi_sae.sv`: the slices' scan ports wired to the top's | equiv and rtl reports of run `top-eco`; the four-state check could not compile the first form | `top-next` (`af3bfa4`); `top-c` to `top-h` (`4a95c9a`), signed off as `top-g` |
| `c4299f7`, `0f34e89` | `rtl/cfg_ring.sv`: each settings strobe gated by its own domain's synchronized reset; `rtl/mismi_sae.sv`: the three link ports gated by the `core_rst_n` pin | review rows L1 and L2, failing cases of the bench's `core_reset` run and of the four-state check | `top-i` and its trials |
| `be4ff9c`, `074c0ce` | `rtl/mismi_sae.sv`: `q_ready`, `f_ready` and `o_valid` blocked by flops that `core_rst_n` sets at once and that follow the synchronized reset | review row L2, the `core_reset` run's case of a pulse that ends between two edges | `top-j-clear`, `top-j`, `top-k` |

Revision B stays a patch in `eco/` that make applies to a copy.

| level | die (um) | core (um) | core area (um2) | instances | cell area (um2) | run |
|---|---|---|---|---|---|---|
| `token_slice` | 141.588 x 130.41 | 139.428 x 128.25 | 17,882 | 37,385 and 8 SRAMs | 4,917 | `slice-8-final` |
| `mismi_sae` | 598.968 x 329.67 | 590.328 x 321.03 | 189,513 | 61,783 routed, taps included, and 8 slices | 8,627 (`top-g`), 8,741 at sign-off (`release-m`) | `top-e`, `top-g`, `release-m` |

## Open

`signoff/pending` holds no row. These items stay open:

- `make signoff` exits non-zero at this commit on one own check, clock
  skew at SS: slice launch to top capture +11.6 ps against 8 ps (top
  launch to slice capture -15.3 ps passes, and both pass at FF, -6.4 and
  -3.0 ps), run `release-m`. The ECO's clock step moves the slices'
  clock pins 8.7 ps earlier at SS, which adds as much to it. The other
  23 of its 24 jobs pass, the four release runs among them.
- `make signoff` has not run through from an empty build folder in one
  go with the script as it is now. Run `top-l` did so up to the tops'
  GDS and the jobs after it, on the script before its fixes, and run
  `release-m` ran the fixed script on that folder with every stage up to
  date. No build stage has changed since `top-l`.
- The sign-off command's timing leaves out paths through a register's
  asynchronous set or clear arc: its timing scripts turn on recovery and
  removal checks but not those arcs, so its slack check does not time
  the paths from `core_rst_n` through the two blocking flops to
  `q_ready`, `f_ready` and `o_valid` (tool: no setting of the command
  adds them; its version 1.6d still turns on only recovery and removal
  checks). The flow and the own flat timing check time and require
  them at SS and FF; in run `release-m` they meet with +20.8 ps
  (`o_valid`), +33.9 ps (`q_ready`) and +285.7 ps (`f_ready`) at SS and
  +139.7, +171.7 and +345.7 ps at FF (`build/own_checks/flat_timing`,
  `func_ss.setup.rpt` and `func_ff.setup.rpt`).
- From an empty build folder this machine took 2,291 s for the slice to
  its views, 3,880 s for revision B's slice on 4 threads beside the top,
  and 15,206 s for the top to GDS (run `top-l`: global routing 4,853 s,
  detailed routing 4,820 s, ECO 3,852 s). The tops' four rounds after
  that took 8,277 s in run `release-m` (the sign-off runs 3,140 s and
  3,309 s, flat timing 899 s and 929 s), so `make signoff` from an empty
  build folder needs about 25,800 s (7.2 hours), beyond a six-hour
  window.
- The final stage writes the pins over a slew or load limit to
  `final_electrical.txt` but does not stop on them; the sign-off's
  electrical check is the gate.
- The ECO's electrical route revisits the whole top, most of the ECO's
  time. A route of the changed nets alone, with every other net held, ran
  by hand in 25.7 min on 6 threads with 0 markers and no held net changed
  (run `top-eco-region`), but it is not in the flow, and the scripts of
  that run were never committed.
- The slice clock trunk's guides lie on M6 and M7 (run `top-h`), and the
  clock-skew check's room was 1.3 ps in `top-g` (+6.9 ps at SS and +6.5 ps
  at FF against 8 ps). A detailed route of the top needs about 20 GB and
  must not share the machine with another route.
- Hold buffers (run `hold-classes`): the slice has 6,999 and the top
  11,801, 78% of the top's on scan links between flops behind different
  clock gates. The remedies tried (an SRAM clock branch and gate-aware
  chains in the slice, run `slice-fix`; the same chain order at the top,
  run `top-scan-order`) broke the slew limit or setup and were not taken.
  The 15 ps extra hold margin on gated registers costs the top about
  1,300 more buffered links.
- The slice's views give each output one clock-to-output arc at every
  corner, taken from its latest path and without the slice's derates, so
  hold at the top through a slice output reads optimistic in them: by
  10.3 to 15.1 ps at FF and 19.7 to 26.4 ps at SS over the 1,768 top
  endpoints that slice outputs feed (run `views-hold`). OpenROAD's
  `write_timing_model` has no option for early arcs, and the sign-off run
  reads one Liberty view a corner for a macro, so only the own flat timing
  check judges hold through the slices' outputs.
- Revision B's slice keeps only 0.15 ps of setup at SS (run `revb-i`).
  The top's revision B bench runs the 10 committed revision B cases; the
  spared-budget case of review row S1 runs only in
  `make revision-b-bench`.
- The hand-off SDC files source the sign-off command's own `sdc.tcl`,
  which the hand-off folder does not carry.
- The slice's mutant draw stands exactly at its floor: its own bench
  catches 26 of 30 and 17 of 20, and the top's bench 26 of 30 and 18 of
  20. None of the 13 survivors can show at the ports of its level. Four
  change nothing that a pass or list reads (a repeated token-table read, a
  `qualify_q` that reloads the same decision, the query and key halves
  swapped together, and a pass-span measurement armed in the idle cycle
  before the pass). Two need entries closer than 8 cycles apart (the
  exponent's stage 2 clock and the `importance_slot` load), and two need
  two candidates in one cycle (the list's second-candidate paths), which
  happen only at 16 lanes. The exponent's stage valids drain before any
  command may follow a reset, a fill write that escapes the column reset
  is dropped by the slice's own reset, and slice 6's bin 13 never counts a
  token, since no histogram at the top sees an importance above 767.
  `scan_en` matters at the value gate only outside every defined mode, and
  Verilator returns the in-range bits for the query select that the
  constant mutant pushes past the 128-bit word.
- The slice bench's run `halve_order` fails by design (review row P6).
