#!/usr/bin/env bash
# Four-state simulation of haarlem_dfe with Icarus, run from the repository root
set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/fourstate
mkdir -p "$build"

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

# Tools and kit
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_files=(
    "$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cell_dir/sg13g2_udp.v"
    "$cell_dir/sg13g2_stdcell.v"
)

# RTL files
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl_files[@]}" -gt 0 ] || fail "design.json lists no RTL files"

for file in tests/fourstate/fourstate_tb.sv tests/cases/rot0.smp tests/cases/rot0.dec "${rtl_files[@]}" "${kit_files[@]}"; do
    [ -f "$file" ] || fail "missing file $file"
done

# Icarus 13 workarounds
# Icarus aborts on a member select of an element of an unpacked array of packed structs
# (stage[1].col), and it asks for a cast where an enum takes a ?: of two of its labels.
# We compile copies of the affected files with the arrays declared packed and the casts
# written out, which changes no behaviour. The changed lines go to rewrite.diff.
mkdir -p "$build/rtl"
: > "$build/rewrite.diff"
sources=()
for file in "${rtl_files[@]}"; do
    case "$file" in
        rtl/rls_lane.sv|rtl/rls_gain.sv)
            copy=$build/rtl/$(basename "$file")
            sed -E \
                -e 's/^(\s*)slot_t(\s+)stage \[1:STAGES\];/\1slot_t [1:STAGES]\2stage;/' \
                -e 's/^(\s*)tag_t(\s+)tag \[1:4\];/\1tag_t [1:4]\2tag;/' \
                -e 's/^(\s*)phase <= ([a-z_]+ \? [A-Z_]+ : [A-Z_]+);/\1phase <= phase_t'"'"'(\2);/' \
                -e 's/^(\s*)state <= ([a-z_]+ \? [A-Z_]+ : [A-Z_]+);/\1state <= state_t'"'"'(\2);/' \
                "$file" > "$copy"
            diff "$file" "$copy" >> "$build/rewrite.diff" || true
            sources+=("$copy")
            ;;
        *)
            sources+=("$file")
            ;;
    esac
done
echo "rewritten lines for Icarus: $(grep -c '^>' "$build/rewrite.diff" || true) (see $build/rewrite.diff)"

# Build
# FUNCTIONAL selects the SRAM models without specify blocks.
if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
        tests/fourstate/fourstate_tb.sv "${sources[@]}" "${kit_files[@]}" \
        > "$build/compile.log" 2>&1; then
    grep -v 'sorry' "$build/compile.log" | tail -n 40 || true
    fail "iverilog could not build the bench (see $build/compile.log)"
fi

# Run
status=0
timeout 120 vvp -n "$build/fourstate.vvp" "$@" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
[ "$status" -ne 124 ] || fail "simulation timed out after 120 s"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -qx 'FOURSTATE PASS' "$build/run.log" || fail "no PASS line in $build/run.log"
