# Current density check on a bad grid

The case is a 40 um by 30 um grid with one Metal1 rail and one Metal2 strap for each supply. The rail and the strap are joined by a Via1 array of 2 x 3 cuts, and the limits come from the kit's technology LEF.

| File | Fault | Expected line |
|---|---|---|
| `VDD.current.csv` | 0.6 mA runs through 1 um of the 0.44 um VDD rail, which gives 1.36 mA/um against the 1 mA/um Metal1 limit | `FAIL over_limit VDD Metal1` |
| `VSS.current.csv` | a Metal1 segment lies 11 um from every VSS shape | `FAIL unmatched VSS Metal1` |
| `VSS.current.csv` | one line has no Node1 X | `FAIL unparsed VSS` |

Every other segment is within its limit. The 6-cut array must show as `6 cuts` on the VDD Via1 line. Run the case from the repository:

```
python3 scripts/check_current.py --def tests/cases/check_current/bad_grid.def \
    --lef $PLATFORM_DIR/lef/sg13g2_tech.lef --out build/flow/logs/check_current_fails.rpt \
    tests/cases/check_current/VDD.current.csv tests/cases/check_current/VSS.current.csv
```

The run must exit non-zero and end with `FAIL current`. The run passes if you drop the two faulty VSS lines and give `--limit-scale 2`, so the over-limit segment alone is what fails the VDD table.
