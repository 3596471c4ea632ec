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

The picture is the placed top level of run `top-8` (slices grey, spine cells
colored by unit). The design is **not signed off**: both levels are placed,
and clock tree, routing, GDS and the full sign-off runs are still open.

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
| core clock | 0.9375 ns at SS, 3% uncertainty, 5% derate | slice setup +113.6 ps, top +15.6 ps at placement | `slice-8`, `top-8` |
| hold | met at SS and FF | slice -14.7 ps at FF before the clock tree; top +6.2 ps | `slice-8`, `top-8` |
| high pass | 512 cycles at 16 lanes, `cycles x lanes` at most 8,192 | 1,024 cycles at 8 lanes, 8,192 | bench `workload` |
| lanes | 8 to 16 | 8, the nearer to 26,000 cells a slice | `lanes` |
| cells a slice | about 26,000 (limit 52,000 x 1.5) | 28,139 at synthesis | `lanes` |
| cells at the top | about 18,000 (limit 36,000 x 1.5) | 38,865 at synthesis | `lanes` |
| slice utilization | 56%, spares included | 56.2% | `slice-8` |
| channels between slices | at most 8 um | 8 um | `top-8` |
| outline | near 2:1 | 561.4 x 318.1 um, 1.77:1 (missed) | `top-8` |
| spares | 2% of cell area, one within 15 um of any row point | slice 2.69%, 14.1 um; top 2.24% | `slice-8`, `top-8` |
| SLVT | at most 25% of cells | slice 23.1% | `slice-8` |
| revision B stages | 300 ps slack (E4), 100 ps before it (E3) | 569.9 ps and 335.7 ps | `slice-8` |
| revision B changes | under 30 gates each | rounding 11 cells, spared slots 4 cells | `eco/README.rst` |
| routing layers | slices M6, top M7 | set in the flow, not routed yet | |
| static IR drop | 0.8% slice, 1.2% top | not run | |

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

## Open

- Clock trees, routing, GDS, views from the routed slice, and full
  `signoff run` at both levels. `signoff/pending` lists every check that
  cannot pass yet, with its figure.
- Hold at FF of the slice (-14.7 ps at placement) waits for the clock tree.
- The outline is 1.77:1. A slice of about 141 x 130 um with the same area
  would give 2:1.
- The top synthesizes to 38,865 cells against an estimate of 18,000, and the
  slice to 28,139 against 26,000.
- Scan shift simulation, the four-state simulation, flat timing across the
  levels, coverage and RTL freeze are not done yet.
