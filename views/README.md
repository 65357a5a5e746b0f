# Kamet-PIMC hand-off views

These are the block's abstract and timing models, as `make views` writes
them from the final database. The copies here come from run r51 (commit
`8cced09`: run r49's routed database, from an empty build folder at commit
`31a6151`, through the final ECO), whose views were read back in fresh
sessions. The abstract equals r47's and r49's byte for byte. The timing
models differ from r49's in about 85 of 11,904 figures each, from the
ECO's added setup swaps on the paths from `tx_i` (records r49 to r51).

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
