# Kamet-PIMC hand-off views

These are the block's abstract and timing models, as `make views` writes
them from the final database. The copies here come from run r57, a
`make signoff` from an empty build folder at commit `2a9a589`, whose views
were read back in fresh sessions. Against run r56's copies the abstract
places pins differently along their edges (471 lines; the die, layers and
edges are unchanged), and the timing models differ in about 2,400 lines
each.

| file | view |
|---|---|
| `pimc.lef` | abstract: die 276.102 x 184.680 um, pins on M4 (east and west) and M5 (north and south), VDD and VSS straps on M8 and M9 |
| `pimc_slow.lib` | timing model at SS, 0.63 V, 100 C, functional mode |
| `pimc_typ.lib` | timing model at the typical corner, functional mode |
| `pimc_fast.lib` | timing model at FF, functional mode |

Sign-off compares each file with the one just built (`[[rebuilt]]` in
`signoff/pimc.toml`), so a run that changes a view must commit the new copy
with the run's record. The GDS, the netlists, the SPEF and the constraints
stay in `build/` and are never committed.
