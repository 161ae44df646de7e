#!/bin/sh
# Usage: tests/parity/return_pins.sh TOP_NETLIST > returns.svh
set -e

netlist=$1
if [ ! -s "$netlist" ]; then
    echo "PARITY FAIL missing $netlist" >&2
    exit 1
fi

# NETS ON THE BANKS' ROAD_OUT PORTS
# The port list runs from bit 65 down to bit 0. A bit tied to a constant or
# missing from the list stops the script, since it could not be forced.
awk '
    /^ *am_bank +u_bank[0-3] *\(/ {
        match($0, /u_bank[0-3]/)
        bank = substr($0, RSTART + 6, 1)
        in_bank = 1
    }
    in_bank && /\.road_out\(\{/ {
        collecting = 1
        count[bank] = 0
        sub(/.*\.road_out\(\{/, "")
    }
    collecting {
        line = $0
        done = sub(/\}\).*/, "", line)
        items = split(line, parts, ",")
        for (i = 1; i <= items; i++) {
            name = parts[i]
            gsub(/^[ \t]+|[ \t]+$/, "", name)
            if (name == "")
                continue
            net[bank, count[bank]] = name
            count[bank]++
        }
        if (done) {
            collecting = 0
            in_bank = 0
        }
    }
    END {
        for (bank = 0; bank < 4; bank++) {
            if (count[bank] != 66) {
                printf "PARITY FAIL u_bank%d road_out has %d nets, expected 66\n", bank, count[bank] > "/dev/stderr"
                exit 1
            }
            for (k = 0; k < 66; k++)
                if (net[bank, k] ~ /^[0-9]/) {
                    printf "PARITY FAIL u_bank%d road_out bit %d is tied to %s\n", bank, 65 - k, net[bank, k] > "/dev/stderr"
                    exit 1
                }
        }
        print "// RETURN PINS OF THE BANKS"
        print "task read_return(input int bank, output logic [65:0] value);"
        print "  case (bank)"
        for (bank = 0; bank < 4; bank++) {
            printf "    %s: begin\n", bank == 3 ? "default" : bank
            for (k = 0; k < 66; k++)
                printf "      value[%d] = dut.%s ;\n", 65 - k, net[bank, k]
            print "    end"
        }
        print "  endcase"
        print "endtask"
        print ""
        print "task force_return(input int bank);"
        print "  case (bank)"
        for (bank = 0; bank < 4; bank++) {
            printf "    %s: begin\n", bank == 3 ? "default" : bank
            for (k = 0; k < 66; k++)
                printf "      force dut.%s = forced_return%d[%d];\n", net[bank, k], bank, 65 - k
            print "    end"
        }
        print "  endcase"
        print "endtask"
        print ""
        print "task release_return(input int bank);"
        print "  case (bank)"
        for (bank = 0; bank < 4; bank++) {
            printf "    %s: begin\n", bank == 3 ? "default" : bank
            for (k = 0; k < 66; k++)
                printf "      release dut.%s ;\n", net[bank, k]
            print "    end"
        }
        print "  endcase"
        print "endtask"
    }' "$netlist"
