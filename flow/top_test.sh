#!/usr/bin/env bash
# Top-level checks of the CI set
# usage: flow/top_test.sh [lint|registers|pins|crossings]
set -uo pipefail

only=${1:-all}
out=build/top/test
mkdir -p "$out"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "  ok    $1"; }
fail() { failed=$((failed + 1)); echo "  FAIL  $1"; }
want() { [ "$only" = all ] || [ "$only" = "$1" ]; }

rtl=$(ls rtl/*/*.v)
models="$(ls tb/prims/*.v | grep -v '_tb\.v$') $(ls rtl/top/sim/*.v)"
printf '`verilator_config\nlint_off -file "tb/prims/*"\nlint_off -file "rtl/top/sim/*"\n' > "$out/models.vlt"

# pin plan
if want pins; then
    echo "pins"
    if python3 flow/pins.py --out "$out/l1tf.lpf" > "$out/pins.log" 2>&1 && cmp -s "$out/l1tf.lpf" constraints/l1tf.lpf; then
        pass "constraints/l1tf.lpf matches flow/pins.py"
    else
        fail "constraints/l1tf.lpf differs from flow/pins.py or the generator failed, see $out/pins.log"
    fi

    # Remove the flash chip select from a copy of the database, the generator must refuse it
    python3 - "$out/iodb_bad.json" <<'PY'
import json, sys
path = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
database = json.load(open(path))
for entry in database["pio_metadata"]:
    if "CSSPIN" in entry.get("function", ""):
        entry["function"] = ""
json.dump(database, open(sys.argv[1], "w"))
PY
    if python3 flow/pins.py --iodb "$out/iodb_bad.json" --out "$out/bad.lpf" > "$out/pins_bad.log" 2>&1; then
        fail "pins.py accepted a database without the flash chip select"
    else
        pass "pins.py refuses a database without the flash chip select: $(tail -1 "$out/pins_bad.log")"
    fi
fi

# lint, each unit with only the files it needs, found by module name
lint() {
    local unit=$1 file
    file=$(grep -lE "^\s*module\s+$unit\b" $rtl | head -1)
    [ -n "$file" ] || return 2
    # ZERODLY comes only from the computed delays of the primitive models, and Verilator does
    # not take a file waiver for it.
    verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ps/1fs --top-module "$unit" "$out/models.vlt" \
        $(for dir in rtl/*/ tb/prims/ rtl/top/sim/; do echo "-y ${dir%/}"; done) "$file" > "$out/lint_$unit.log" 2>&1
}
if want lint; then
    echo "lint"
    for unit in l1tf_top layer_link sync_link track_link stub_path match_unit fit_unit track_core register_file clock_reset host_port flash_unit spy_unit bus_arbiter; do
        lint "$unit"
        case $? in
            0) pass "$unit lints clean" ;;
            2) fail "$unit is not in rtl/" ;;
            *) missing=$(grep -o "Cannot find file containing module: '[A-Za-z0-9_]*'" "$out/lint_$unit.log" | sort -u | sed "s/.*module: //" | tr '\n' ' ')
               fail "$unit does not lint clean${missing:+, missing modules $missing}, see $out/lint_$unit.log" ;;
        esac
    done

    # the fallback image, built from the same top level without the datapath
    if verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ps/1fs -GOPERATIONAL=0 --top-module l1tf_top "$out/models.vlt" \
        $(for dir in rtl/*/ tb/prims/ rtl/top/sim/; do echo "-y ${dir%/}"; done) rtl/top/l1tf_top.v > "$out/lint_fallback.log" 2>&1; then
        pass "l1tf_top with OPERATIONAL=0 lints clean"
    else
        fail "l1tf_top with OPERATIONAL=0 does not lint clean, see $out/lint_fallback.log"
    fi
fi

# register file testbench, then the same bench on a copy with the flush removed
registers_tb() {
    local log=$1; shift
    iverilog -g2005 -o "$out/register_file_tb" rtl/top/tb/register_file_tb.v "$@" > "$log" 2>&1 \
        && vvp -n "$out/register_file_tb" >> "$log" 2>&1 && tail -2 "$log" | grep -q "^[0-9]* passed, 0 failed$"
}
if want registers; then
    echo "register file"
    crossing_files="rtl/top/register_file.v rtl/top/sync_bit.v rtl/top/reset_sync.v rtl/top/pulse_sync.v rtl/top/config_sync.v"
    if registers_tb "$out/registers.log" $crossing_files rtl/top/write_crossing.v; then
        pass "register_file_tb: $(grep -E '^[0-9]+ passed' "$out/registers.log")"
    else
        fail "register_file_tb, see $out/registers.log"
    fi
    sed "/STATE_FLUSH: begin/,/end/ s/clear   <= 1'b1;/clear   <= 1'b0;/" rtl/top/write_crossing.v > "$out/write_crossing_planted.v"
    if cmp -s rtl/top/write_crossing.v "$out/write_crossing_planted.v"; then
        fail "planted fault did not apply to write_crossing.v"
    elif registers_tb "$out/registers_planted.log" $crossing_files "$out/write_crossing_planted.v"; then
        fail "register_file_tb passes with the crossing flush removed"
    else
        pass "register_file_tb catches the crossing flush removed: $(grep -E '^[0-9]+ passed' "$out/registers_planted.log")"
    fi
fi

# crossing checker and placement picture on small routed designs
route() {
    local name=$1 top=$2 lpf=$3; shift 3
    mkdir -p "$out/$name"
    yosys -q -l "$out/$name/synth.log" -p "read_verilog $*; synth_ecp5 -nowidelut -top $top -json $out/$name/probe.json" \
        && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf "$lpf" --placer static --seed 1 \
             --json "$out/$name/probe.json" --write "$out/$name/routed.json" --report "$out/$name/report.json" \
             --detailed-timing-report -l "$out/$name/pnr.log" > /dev/null 2>&1
}
probe() {
    local name=$1; shift
    route "$name" crossing_probe rtl/top/tb/crossing_probe.lpf "$*" rtl/top/tb/crossing_probe.v rtl/top/sync_bit.v \
        rtl/top/reset_sync.v rtl/top/config_sync.v rtl/top/pulse_sync.v rtl/top/write_crossing.v
}
crossings() {
    python3 flow/crossings.py --routed "$1/routed.json" --report "$1/report.json" --log "$1/pnr.log" --rules "$2" > "$3" 2>&1
}
if want crossings; then
    echo "crossing checker"
    if probe good; then
        pass "probe design routed"
        if crossings "$out/good" rtl/top/tb/crossing_probe.rules "$out/crossings_good.log"; then
            pass "crossings.py accepts the stated crossings: $(tail -1 "$out/crossings_good.log")"
        else
            fail "crossings.py rejects the stated crossings, see $out/crossings_good.log"
        fi
        grep -v value_target rtl/top/tb/crossing_probe.rules > "$out/missing.rules"
        if crossings "$out/good" "$out/missing.rules" "$out/crossings_missing.log"; then
            fail "crossings.py passes with a crossing left out of the rules"
        else
            pass "crossings.py fails with a crossing left out of the rules"
        fi
        sed 's/^\(.*value_target.*\)held /\1synchronizer /' rtl/top/tb/crossing_probe.rules > "$out/wrong_kind.rules"
        if crossings "$out/good" "$out/wrong_kind.rules" "$out/crossings_wrong_kind.log"; then
            fail "crossings.py passes a held word stated as a synchronizer"
        else
            pass "crossings.py fails on a held word stated as a synchronizer"
        fi
        python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['detailed_net_timings']; json.dump(r, open(sys.argv[2], 'w'))" \
            "$out/good/report.json" "$out/good/report_cut.json"
        mkdir -p "$out/cut" && cp "$out/good/routed.json" "$out/good/pnr.log" "$out/cut/" && mv "$out/good/report_cut.json" "$out/cut/report.json"
        if crossings "$out/cut" rtl/top/tb/crossing_probe.rules "$out/crossings_cut.log"; then
            fail "crossings.py passes a report without detailed net timings"
        else
            pass "crossings.py fails on a report without detailed net timings"
        fi
        mkdir -p "$out/garbled" && cp "$out/good/routed.json" "$out/good/report.json" "$out/garbled/"
        awk '/cross-domain path/ && !done {print; print "Info: this line means nothing"; done=1; next} {print}' \
            "$out/good/pnr.log" > "$out/garbled/pnr.log"
        if crossings "$out/garbled" rtl/top/tb/crossing_probe.rules "$out/crossings_garbled.log"; then
            fail "crossings.py passes a log with an unparsed line"
        else
            pass "crossings.py fails on an unparsed log line"
        fi
        if python3 flow/routed_nets.py "$out/good/routed.json" > "$out/routed_good.log" 2>&1; then
            pass "routed_nets.py accepts the probe: $(tail -1 "$out/routed_good.log")"
        else
            fail "routed_nets.py rejects the probe, see $out/routed_good.log"
        fi
        python3 -c "import json,sys; d=json.load(open(sys.argv[1])); m=next(iter(d['modules'].values())); n=max(m['netnames'], key=lambda k: len(m['netnames'][k]['attributes'].get('ROUTING', ''))); m['netnames'][n]['attributes']['ROUTING']=' '; json.dump(d, open(sys.argv[2], 'w'))" \
            "$out/good/routed.json" "$out/routed_cut.json"
        if python3 flow/routed_nets.py "$out/routed_cut.json" > "$out/routed_cut.log" 2>&1; then
            fail "routed_nets.py passes a net with its routing taken out"
        else
            pass "routed_nets.py fails on a net with its routing taken out: $(grep -m1 FAIL "$out/routed_cut.log" | sed 's/^ *//')"
        fi
        if python3 flow/full_report.py "$out/good" > "$out/report_good.log" 2>&1; then
            pass "full_report.py reads the probe: $(tail -1 "$out/report_good.log")"
        else
            fail "full_report.py on the probe, see $out/report_good.log"
        fi
        python3 -c "import json,sys; d=json.load(open(sys.argv[1])); d.pop('SLOGICB'); json.dump(d, open(sys.argv[2], 'w'))" \
            /usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json "$out/cells_cut.json"
        if python3 flow/full_report.py "$out/good" --timing "$out/cells_cut.json" > "$out/report_cut.log" 2>&1; then
            fail "full_report.py passes without the flip-flop hold times"
        else
            pass "full_report.py fails without the flip-flop hold times"
        fi
        if python3 flow/placement_png.py "$out/good/routed.json" "$out/placement.png" > "$out/png.log" 2>&1 \
            && head -c 8 "$out/placement.png" | od -An -c | grep -q "P   N   G"; then
            pass "placement picture written: $(cat "$out/png.log")"
        else
            fail "placement picture, see $out/png.log"
        fi
    else
        fail "probe design did not route, see $out/good/pnr.log"
    fi
    if probe undeclared -DUNDECLARED; then
        if crossings "$out/undeclared" rtl/top/tb/crossing_probe.rules "$out/crossings_undeclared.log"; then
            fail "crossings.py passes a bare multi-bit capture"
        else
            pass "crossings.py fails on a bare multi-bit capture: $(grep -c 'no stated crossing' "$out/crossings_undeclared.log") inputs"
        fi
    else
        fail "undeclared probe design did not route, see $out/undeclared/pnr.log"
    fi
    if probe gated -DGATED; then
        if crossings "$out/gated" rtl/top/tb/crossing_probe.rules "$out/crossings_gated.log"; then
            fail "crossings.py passes a capture through a gate from another clock"
        else
            pass "crossings.py fails on a capture through a gate: $(grep -c 'no stated crossing' "$out/crossings_gated.log") inputs"
        fi
    else
        fail "gated probe design did not route, see $out/gated/pnr.log"
    fi

    # two launch clocks into one capture clock, a held word of both and a synchronizer
    echo "crossing checker, two launch clocks"
    cases=tests/cases/crossings
    if route mixed mixed_launch $cases/mixed_launch.lpf $cases/mixed_launch.v; then
        if crossings "$out/mixed" $cases/mixed_launch.rules "$out/crossings_mixed.log"; then
            pass "crossings.py accepts a held word whose rule names both launch clocks: $(tail -1 "$out/crossings_mixed.log")"
        else
            fail "crossings.py rejects a held word whose rule names both launch clocks, see $out/crossings_mixed.log"
        fi
        sed 's/clk_a,clk_b/clk_a/' $cases/mixed_launch.rules > "$out/partial.rules"
        if cmp -s $cases/mixed_launch.rules "$out/partial.rules"; then
            fail "planted rule naming only clk_a did not apply"
        elif crossings "$out/mixed" "$out/partial.rules" "$out/crossings_partial.log"; then
            fail "crossings.py passes a held word whose rule names only one of its two launch clocks"
        elif grep -q "leaves out posedge .*clk_b" "$out/crossings_partial.log"; then
            pass "crossings.py fails on a rule that leaves out a launch clock: $(grep -c 'leaves out' "$out/crossings_partial.log") inputs"
        else
            fail "crossings.py fails on the rule naming only clk_a, but not for the clock left out, see $out/crossings_partial.log"
        fi
    else
        fail "mixed-launch design did not route, see $out/mixed/pnr.log"
    fi
    if route gated_meta mixed_launch $cases/mixed_launch.lpf -DGATED_META $cases/mixed_launch.v; then
        if crossings "$out/gated_meta" $cases/mixed_launch.rules "$out/crossings_gated_meta.log"; then
            fail "crossings.py passes a synchronizer fed by a LUT of two clocks"
        elif grep -q "meta_TRELLIS_FF_Q.* first stage is driven by TRELLIS_COMB" "$out/crossings_gated_meta.log"; then
            pass "crossings.py fails on a synchronizer fed by a LUT of two clocks"
        else
            fail "crossings.py fails on the gated synchronizer, but not for its LUT, see $out/crossings_gated_meta.log"
        fi
    else
        fail "gated synchronizer design did not route, see $out/gated_meta/pnr.log"
    fi
fi

echo "top: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
