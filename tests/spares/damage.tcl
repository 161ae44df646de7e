read_db $::env(IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
    tie {
        [[$block findInst spare_00_nand] findITerm A] disconnect
    }
    kind {
        odb::dbInst_destroy [$block findInst spare_00_mux]
    }
    use {
        # The group's buffer is put in front of the D pin of the nearest register.
        set spare [$block findInst spare_00_buf]
        set box [$spare getBBox]
        set best 1e12
        set data NULL
        foreach inst [$block getInsts] {
            set pin [$inst findITerm D]
            if {[string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
                continue
            }
            set other [$inst getBBox]
            set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
            if {$distance < $best} {
                set best $distance
                set data $pin
            }
        }
        if {$data eq "NULL"} {
            error "no register D pin to drive"
        }
        set input [$spare findITerm A]
        $input disconnect
        $input connect [$data getNet]
        $data disconnect
        set output [odb::dbNet_create $block spare_00_buf_out]
        [$spare findITerm X] connect $output
        $data connect $output
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(OUT)
