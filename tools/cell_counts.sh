#!/bin/sh
# Cells by threshold from the flat cell usage report
awk '$2 ~ /^[0-9.]+$/ && $3 ~ /ASAP7/ {
    cells += $1; area += $2
    if ($3 ~ /_SL$/) slvt += $1; else if ($3 ~ /_L$/) lvt += $1; else rvt += $1
    if ($3 ~ /^(DFF|SDF)/) flops += $1
}
END {
    printf "cells %d  area %.1f um2  flops %d  RVT %.1f%%  LVT %.1f%%  SLVT %.1f%%\n", cells, area, flops, 100 * rvt / cells, 100 * lvt / cells, 100 * slvt / cells
}' "$1"
