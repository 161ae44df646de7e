#!/bin/sh
set -u

source_odb=$1
work=$2
openroad="openroad -no_init -no_splash -exit"

fail() {
    echo "SPARE SELFTEST FAIL: $*"
    exit 1
}

[ -s "$source_odb" ] || fail "missing $source_odb"
mkdir -p "$work"
rm -f "$work"/*.odb "$work"/*.log "$work"/*.used

# CASES
ODB=$source_odb OUT=$work/good.odb $openroad tests/spares/insert.tcl > "$work/insert.log" 2>&1 \
    || fail "spares could not be inserted, see $work/insert.log"
for fault in tie kind use; do
    IN=$work/good.odb OUT=$work/$fault.odb FAULT=$fault $openroad tests/spares/damage.tcl > "$work/damage_$fault.log" 2>&1 \
        || fail "fault $fault could not be planted, see $work/damage_$fault.log"
done

# USED LISTS
printf '# metal-only change\nspare_00_buf\n' > "$work/buffer.used"
echo spare_01_nand > "$work/tied.used"
echo spare_40_buf > "$work/absent.used"

# CHECKS
# Each case must end in the check's own verdict, so that a crash never counts as a catch.
judge() {
    case=$1
    odb=$2
    expected=$3
    used=${4:-}
    USED=$used ODB=$odb LEVEL=am_bank MIN_GROUPS=16 DISTANCE=150 SHARE_MIN=1.0 SHARE_MAX=2.5 $openroad scripts/spare_check.tcl > "$work/$case.log" 2>&1
    status=$?
    grep -Eq '^spare_check: (passed|[0-9]+ failed)$' "$work/$case.log" || fail "$case: no verdict in $work/$case.log"
    grep -q "^$expected" "$work/$case.log" || fail "$case: no line '$expected' in $work/$case.log"
    echo "ok    $case: $(grep -m1 "^$expected" "$work/$case.log")"
    return $status
}

judge no_spares "$source_odb" "FAIL  0 spare groups in am_bank, expected at least 16" && fail "no_spares passed"
judge good "$work/good.odb" "spare_check: passed" || fail "good failed, see $work/good.log"
judge tie "$work/tie.odb" "FAIL  spare_00_nand/A is on no net, not spare_00_lo" && fail "tie passed"
judge kind "$work/kind.odb" "FAIL  group 00 has no mux" && fail "kind passed"
judge use_unlisted "$work/use.odb" "FAIL  spare_00_buf/X drives 1 pin on spare_00_buf_out" && fail "use_unlisted passed"
judge use_listed "$work/use.odb" "spare_check: passed" "$work/buffer.used" || fail "use_listed failed, see $work/use_listed.log"
grep -q "^info  used: spare_00_buf (inputs on " "$work/use_listed.log" || fail "use_listed: no used line in $work/use_listed.log"
grep -q "^FIGURE spare_used 1$" "$work/use_listed.log" || fail "use_listed: no used count in $work/use_listed.log"
judge still_tied "$work/good.odb" "FAIL  spare_01_nand is listed as used but still tied at A, B" "$work/tied.used" \
    && fail "still_tied passed"
judge not_spare "$work/good.odb" "FAIL  spare_40_buf is listed as used but is not a spare instance" "$work/absent.used" \
    && fail "not_spare passed"
echo "spare selftest: passed"
