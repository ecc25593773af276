# ----------------------------------------------------------------------------
# cells_by_unit.awk  Cell count and SLVT share by unit of a flat netlist
# ----------------------------------------------------------------------------
# Cell names begin with the instance path of their unit, as synthesis writes
# them flat with the hierarchy kept.

/^  [A-Za-z0-9_]+ \\?[A-Za-z_]/ && $1 != "wire" && $1 != "input" && $1 != "output" && $1 != "module" {
    name = $2
    sub(/^\\/, "", name)
    split(name, part, ".")
    unit = part[1]
    sub(/\[[0-9]+\]$/, "", unit)
    if (part[2] == "")
        unit = "(glue)"
    cells[unit]++
    total++
    if ($1 ~ /_SL$/) {
        slvt[unit]++
        slvt_total++
    }
}

END {
    printf "%-16s %8s %7s\n", "unit", "cells", "SLVT"
    for (unit in cells)
        printf "%-16s %8d %6.1f%%\n", unit, cells[unit], 100 * slvt[unit] / cells[unit] | "sort -k2 -n -r"
    close("sort -k2 -n -r")
    printf "%-16s %8d %6.1f%%\n", "total", total, 100 * slvt_total / total
}
