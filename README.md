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

![Placed top level: eight slices around the spine](runs/mismi_sae_place.png)

The picture is the placed top level of run `top-8-wide` (slices grey, spine
cells colored by unit, spare clusters red). The design is **not signed off**.
Both levels are placed on the committed floorplan. The slice has also been
taken through clock tree, routing and GDS to a full sign-off run on an
earlier, narrower floorplan (run `slice-8-routed`), which failed on hold,
routing, IR drop, clock slew and mutants, and the top has not been routed.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, link protocols, the query arithmetic bit by bit, settings and status, ordering and reset rules |
| `doc/plan.rst` | structure, query sequence, slice boundary and its timing contract, clocks, resets, scan |
| `doc/design_review.rst` | review findings with their failing cases, fixes and the tests that cover them |
| `model/README.rst` | the reference model, the bench cases and their format |
| `eco/README.rst` | the revision B patch and its gate counts |
| `runs/README.rst` | table of runs and a record of each run that decided something |

## Targets and measured figures

Figures from placement use placement parasitics and ideal clocks, and the
SRAM timing rests on the kit's typical-only views derated by 10%, so they are
estimates until the routed runs.

| target | required | measured | run |
|---|---|---|---|
| core clock | 0.9375 ns at SS, 3% uncertainty, 5% derate | slice setup +113.9 ps and top +4.8 ps at placement; slice +34.6 ps at sign-off | `slice-8-wide`, `top-8-wide`, `slice-8-routed` |
| hold | met at SS and FF | slice -6.4 ps at SS and -5.4 ps at FF at sign-off (missed); top +6.9 ps at placement | `slice-8-routed`, `top-8-wide` |
| high pass | 512 cycles at 16 lanes, `cycles x lanes` at most 8,192 | 1,024 cycles at 8 lanes, 8,192 | bench `workload` |
| lanes | 8 to 16 | 8, the nearer to 26,000 cells a slice | `lanes` |
| cells a slice | about 26,000 (limit 52,000 x 1.5) | 28,139 at synthesis | `lanes` |
| cells at the top | about 18,000 (limit 36,000 x 1.5) | 38,915 at synthesis (missed by a factor of 2.2) | `lanes`, `top-8-wide` |
| slice utilization | 56%, spares included | 56.2% | `slice-8-wide` |
| channels between slices | at most 8 um | 8 um | `top-8-wide` |
| outline | near 2:1 | 599.0 x 299.7 um, 1.999:1 | `top-8-wide` |
| spares | 2% of cell area, one within 15 um of any row point | slice 2.76%, every row point within 14 um; top 3.11% | `slice-8-wide`, `top-8-wide` |
| SLVT | at most 25% of cells | slice 23.1%, top 16.5% | `slice-8-wide`, `top-8-wide` |
| revision B stages | 300 ps slack (E4), 100 ps before it (E3) | 569.9 ps and 335.7 ps at placement | `slice-8` |
| revision B changes | under 30 gates each | rounding 11 cells, spared slots 4 cells | `eco/README.rst` |
| routing layers | slices M6, top M7 | slice routed to M6; top not routed | `slice-8-routed` |
| static IR drop | 0.8% slice, 1.2% top | slice 1.58% (missed); spine alone 0.79% at placement | `slice-8-routed`, `top-8-wide` |
| DRC and LVS | no error beyond a stock block's | slice: drc and lvs pass, 4 router spacing markers | `slice-8-routed` |
| bench and mutants | 12 runs under 40 s, mutants 85% and 70% | 12 runs in 7.3 s; 26 of 30 and 17 of 20 caught | `mutants-final` |
| slice coverage | 90% of lines and branches | passes at the slice | `slice-8-routed` |

## Building and testing

The project needs the tools of the machine image: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, KLayout, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, and the sign-off command `signoff`,
which judges every level. `.ci/run` installs the few Debian packages the
checks use and then calls the test command:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
the top and `lock,design` at the slice, the slice's synthesis and flow
through placement and its views, `signoff run --early` on the placed slice
and on the synthesized top, and the floorplan check with its own test of two
broken inputs. It ends with a line `ci: N passed, N failed`.

Other targets: `make token_slice-place`, `make token_slice-views`,
`make mismi_sae-place` (each stage has its own target and database under
`build/`), and `python3 model/gen_cases.py` to regenerate the bench cases.

## Own checks

These run in CI next to `signoff` (the top-level scan check, which needs the
placed top, runs with `make check-scan-top`):

| check | command | what it shows |
|---|---|---|
| four-state reset | `make check-reset` (`check-reset-test` for the broken input) | no control output is X or Z after reset, in Icarus from unknown flops |
| scan shift | `scripts/scan_shift.sh check slice` or `top` (`test` for broken inputs) | a random pattern shifts through every chain traced from the placed netlist |
| floorplan | `scripts/check_floorplan.tcl` (`scripts/test_check_floorplan.sh`) | utilization, orientations, keep-outs, pin edges, channels, outline, layers, scan |
| flat timing | `make check-flat-timing` (`check-flat-timing-test` for broken inputs) | setup and hold slack, failing endpoints and the worst paths across the slice ports, flat in sta at SS and FF in both modes |
| clock skew | `make check-clock-skew` | clock arrival at the registers on both sides of the slice ports, and the skew between the sides' means against the clock uncertainty |
| cell mix | `make check-cells` (`check-cells-test`) | SLVT at most 25% of cells, spares at least 2% of cell area and within 15 um of every row point, at each level |
| IR split | `make check-ir` (`check-ir-test`) | static drop from each level's sign-off report, at most 0.8% in the slice and 1.2% at the top |

## Open

- The slice needs routing again on the committed floorplan, with the fixes
  that run `slice-8-routed` calls for: a gap between the stacked SRAMs
  (4 M4 spacing markers), M2 rails cut at the macro edges (16 shorts into
  SRAM obstructions), more strap over the token tables (1.58% drop against
  0.8%), hold margin on the fill ports (-6.4 ps), and spare flops on the
  clock tree (74.4 ps slew against 60). `signoff/pending` lists each miss
  with its figure.
- The top has no clock tree, routing or GDS, and no full sign-off run.
- The mutants drawn in the slice's own run are caught at 20 of 30 (85%
  needed); the top's draw passes.
- The top synthesizes to 38,915 cells against an estimate of 18,000. The
  two-insertion list and the reduce chain are the largest parts; the list's
  second-candidate paths carry nothing at 8 lanes.
- Flat timing across the levels, the revision B trial on the routed slice,
  `make signoff`, and the RTL freeze are not done yet.
