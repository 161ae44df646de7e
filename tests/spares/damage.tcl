read_db $::env(IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
    tie {
        [[$block findInst spare_00_nand] findITerm A] disconnect
    }
    kind {
        odb::dbInst_destroy [$block findInst spare_00_mux]
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(OUT)
