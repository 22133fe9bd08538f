#!/bin/sh
# Receive link unit tests
set -u

cd "$(dirname "$0")/../../.."
out=${BUILD:-build/rx}
quick=${QUICK:-}
mkdir -p "$out"

rm -f "$out"/*_icarus.verdict
models=$(ls sim/ecp5/*.v)
design=$(ls rtl/rx/*.v)
status=0

# Run one testbench in both simulators and look for its PASS line. The
# Icarus run goes on in the background and leaves its verdict in a file.
run_test() {
    name=$1
    shift
    if [ -z "$quick" ]; then
        echo "rx: $name on icarus started"
        (
            if iverilog -g2012 -o "$out/$name.vvp" -s "$name" "tb/unit/rx/$name.sv" "$@" &&
               vvp -n "$out/$name.vvp" > "$out/${name}_icarus.log" 2>&1 &&
               grep -q "^PASS $name" "$out/${name}_icarus.log"; then
                echo "rx: $name on icarus PASS"
            else
                echo "rx: $name on icarus FAIL, see $out/${name}_icarus.log"
            fi
        ) > "$out/${name}_icarus.verdict" &
    fi

    echo "rx: $name on verilator"
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
           --top-module "$name" -Mdir "$out/vl_$name" -j ${JOBS:-3} "tb/unit/rx/$name.sv" "$@" \
           > "$out/${name}_verilator_build.log" 2>&1 &&
       "$out/vl_$name/V$name" > "$out/${name}_verilator.log" 2>&1 &&
       grep -q "^PASS $name" "$out/${name}_verilator.log"; then
        echo "rx: $name on verilator PASS"
    else
        echo "rx: $name on verilator FAIL, see $out/${name}_verilator.log"
        status=1
    fi
}

echo "rx: lint of rx_link"
if verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module rx_link $models $design; then
    echo "rx: lint PASS"
else
    echo "rx: lint FAIL"
    status=1
fi

[ -n "$quick" ] || run_test tb_ecp5_models $models
run_test tb_rx_link $models $design

# Run the link again with a narrow eye, 800 ps of the 2 ns UI
if [ -z "$quick" ]; then
    echo "rx: tb_rx_link with 600 ps jitter on verilator"
    if "$out/vl_tb_rx_link/Vtb_rx_link" +jitter=600 > "$out/tb_rx_link_jitter_verilator.log" 2>&1 &&
       grep -q "^PASS tb_rx_link" "$out/tb_rx_link_jitter_verilator.log"; then
        echo "rx: tb_rx_link with 600 ps jitter on verilator PASS"
    else
        echo "rx: tb_rx_link with 600 ps jitter on verilator FAIL, see $out/tb_rx_link_jitter_verilator.log"
        status=1
    fi
fi

# Train at every DELAYF tap figure of the eye budget, on the board of this
# testbench and on the boards that the top-level skew seeds draw
if [ -z "$quick" ]; then
    for tap in 15 18 25 33; do
        for seed in none 1 2 3; do
            board=""
            [ "$seed" = none ] || board="+skew_seed=$seed"
            log="$out/tb_rx_link_tap${tap}_seed${seed}.log"
            if "$out/vl_tb_rx_link/Vtb_rx_link" +train_only +delayf_tap_ps=$tap $board > "$log" 2>&1 &&
               grep -q "^PASS tb_rx_link" "$log"; then
                echo "rx: training at $tap ps taps, seed $seed PASS, $(sed -n 's/^  taps of [0-9]* ps: //p' "$log")"
            else
                echo "rx: training at $tap ps taps, seed $seed FAIL, see $log"
                status=1
            fi
        done
    done
fi

run_test tb_rx_credit rtl/rx/rx_credit.v
run_test tb_rx_frame rtl/rx/rx_frame.v

# Stop here in a quick run, which leaves out Icarus, the jitter run and the planted faults
if [ -n "$quick" ]; then
    [ $status -eq 0 ] && echo "rx: quick run PASS" || echo "rx: quick run FAIL"
    exit $status
fi

# Plant one fault per copy of a unit; its testbench must fail on each. A
# sixth argument passes plusargs to the testbench run.
plant() {
    bench=$1; unit=$2; name=$3; from=$4; to=$5; plusargs=${6:-}
    copy=$out/planted_$name
    mkdir -p "$copy"
    python3 - "rtl/rx/$unit.v" "$copy/$unit.v" "$from" "$to" <<'PY'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if old not in text:
    sys.exit("plant: line not found in " + source)
open(target, "w").write(text.replace(old, new, 1))
PY
    if [ $? -ne 0 ]; then
        echo "rx: planted $name could not be planted"
        status=1
        return
    fi
    echo "rx: $bench with planted $name on icarus"
    if iverilog -g2012 -o "$copy/tb.vvp" -s "$bench" "tb/unit/rx/$bench.sv" "$copy/$unit.v" &&
       vvp -n "$copy/tb.vvp" $plusargs > "$copy/icarus.log" 2>&1; then
        if grep -q "^FAIL $bench" "$copy/icarus.log"; then
            echo "rx: planted $name caught"
        elif grep -q "^PASS $bench" "$copy/icarus.log"; then
            echo "rx: planted $name NOT caught"
            status=1
        else
            echo "rx: planted $name gave no verdict, see $copy/icarus.log"
            status=1
        fi
    else
        echo "rx: planted $name did not build or run, see $copy/icarus.log"
        status=1
    fi
}

plant tb_rx_credit rx_credit done_without_delay \
    "accepted_step && !done_arrived && accepted_undone != 7'd127 ? accepted_undone + 7'd1 :
        !accepted_step && done_arrived && accepted_undone != 7'd0 ?" \
    "accepted_step && !frame_done && accepted_undone != 7'd127 ? accepted_undone + 7'd1 :
        !accepted_step && frame_done && accepted_undone != 7'd0 ?"
plant tb_rx_credit rx_credit placed_without_delay \
    "wire       placed        = done_arrived && done_general_arrived;" \
    "wire       placed        = frame_done && frame_done_general;"
plant tb_rx_credit rx_credit no_held_lines \
    "wire [10:0] held_units    = {held_arrived, 4'd0} + {4'd0, held_arrived};" \
    "wire [10:0] held_units    = 11'd0;"
plant tb_rx_credit rx_credit second_room_short \
    "room_after(frames_now, 14'd68, AHEAD_LIMIT)" \
    "room_after(frames_now, 14'd34, AHEAD_LIMIT)"
plant tb_rx_credit rx_credit no_flush_reserve \
    "localparam [13:0] SHARED_LIMIT = UNITS_AHEAD_LIMIT - FLUSH_UNITS;" \
    "localparam [13:0] SHARED_LIMIT = UNITS_AHEAD_LIMIT;"
plant tb_rx_credit rx_credit no_far_charge \
    "        far_arrived ? (flush_out ? room_after(frames_now, 14'd34 + 4 * FAR_UNITS, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd34 + 4 * FAR_UNITS, SHARED_LIMIT))
                    : (flush_out ? room_after(frames_now, 14'd34, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd34, SHARED_LIMIT));
    wire [14:0] room_two_next =
        fast_arrived ? (flush_out ? room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE - FLUSH_LIMIT)
                                  : room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE)) :
        far_arrived ?" \
    "        1'b0 ? (flush_out ? room_after(frames_now, 14'd34 + 4 * FAR_UNITS, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd34 + 4 * FAR_UNITS, SHARED_LIMIT))
                    : (flush_out ? room_after(frames_now, 14'd34, SHARED_LIMIT - FLUSH_LIMIT)
                                 : room_after(frames_now, 14'd34, SHARED_LIMIT));
    wire [14:0] room_two_next =
        fast_arrived ? (flush_out ? room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE - FLUSH_LIMIT)
                                  : room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE)) :
        1'b0 ?"
plant tb_rx_credit rx_credit fast_ignores_slow \
    "wire        fast_arrived  = far_arrived && !slow_arrived;" \
    "wire        fast_arrived  = far_arrived;" +directed
plant tb_rx_credit rx_credit fast_without_reserve \
    ": room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE)) :" \
    ": room_after(frames_now, 14'd68, SHARED_LIMIT)) :" +directed
plant tb_rx_credit rx_credit fast_whole_without_flush_line \
    ": room_after(frames_now, 14'd68, SHARED_LIMIT - FAST_RESERVE)) :" \
    ": room_after(frames_now, 14'd68, AHEAD_LIMIT - FAST_RESERVE)) :" +directed
plant tb_rx_credit rx_credit fast_queued_at_slow_units \
    "units = units + (slow ? FAR_UNITS : FAST_UNITS);" \
    "units = units + FAR_UNITS;" +directed
plant tb_rx_credit rx_credit no_far_queued \
    "ahead_first    <= {1'b0, units_arrived} + {2'b00, held_units} + far_units(queued_arrived, slow_arrived);" \
    "ahead_first    <= {1'b0, units_arrived} + {2'b00, held_units};"
plant tb_rx_credit rx_credit no_filled_units \
    "room_four      <= filled_off ? 15'h4000 : room_four_base - {4'd0, filled_units};" \
    "room_four      <= filled_off ? 15'h4000 : room_four_base;" +directed
plant tb_rx_credit rx_credit later_without_spare \
    "wire [1:0]  later_spare   = later_arrived[1:0];" \
    "wire [1:0]  later_spare   = 2'd0;" +directed
plant tb_rx_credit rx_credit later_for_frames_out \
    "                                         : room_thirds(frames_now, spare[1:0], 1'b1, 14'd0, SHARED_LIMIT));" \
    "                                         : room_thirds(frames_now, spare[1:0], 1'b0, 14'd0, SHARED_LIMIT));" +directed
plant tb_rx_credit rx_credit restart_drops_frames \
    "    wire [6:0] undone_next =
        accepted_step" \
    "    wire [6:0] undone_next = !link_up ? 7'd0 :
        accepted_step"

# Framer faults
plant tb_rx_frame rx_frame space_without_publish \
    "wire       space_now = publish ? backlog != 8'd127 : backlog != 8'd128;" \
    "wire       space_now = backlog != 8'd128;"
plant tb_rx_frame rx_frame crc_without_copy \
    "data_crc <= crc_word(data_crc, crc_data);" \
    "data_crc <= crc_word(data_crc, data_word);"
plant tb_rx_frame rx_frame publish_early \
    "verdict_due      <= frame_whole;" \
    "verdict_due      <= frame_whole;
                verdict_ready    <= frame_whole;"
plant tb_rx_frame rx_frame probe_judged_by_crc \
    "wire dropped_unknown   = verdict_ready && !verdict_clean && locked && run && !training_intact;" \
    "wire dropped_unknown   = verdict_ready && !verdict_clean && locked && run && (frame_bad || verdict_type != 2'b10);"
plant tb_rx_frame rx_frame probe_lane_checked \
    "&(lane_trained | probe_select[15:0]);" \
    "(&lane_trained);"
plant tb_rx_frame rx_frame frame_lane_trusted \
    "wire frame_lane_probed = probe_busy && probe_select[16];" \
    "wire frame_lane_probed = 1'b0;"
plant tb_rx_frame rx_frame data_lanes_unchecked \
    "wire training_intact   = pattern_run &&" \
    "wire training_intact   = 1'b1 &&"

# Collect the Icarus verdicts
wait
for verdict in "$out"/*_icarus.verdict; do
    cat "$verdict"
    grep -q "on icarus PASS$" "$verdict" || status=1
done

if [ $status -eq 0 ]; then
    echo "rx: all PASS"
else
    echo "rx: FAIL"
fi
exit $status
