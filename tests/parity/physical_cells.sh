#!/bin/sh
# Usage: tests/parity/physical_cells.sh CELL_MODELS NETLIST... > stubs.v
set -e

models=$1
shift

# Fill and tap cells have no Liberty function, so they get empty modules. A
# cell type that some instance connects is left out and stays unresolved.
awk -v models="$models" '
    BEGIN {
        while ((getline line < models) > 0)
            if (line ~ /^module /) {
                split(line, part, /[ (]+/)
                defined[part[2]] = 1
            }
    }
    /^ *sky130_fd_sc_hd__[a-z0-9_]+ +[^ ]+ *\(/ {
        type = $1
        if ($0 ~ /\( *\);/)
            empty[type] = 1
        else
            connected[type] = 1
    }
    END {
        for (type in empty)
            if (!(type in connected) && !(type in defined))
                printf "module %s ();\nendmodule\n\n", type
    }' "$@"
