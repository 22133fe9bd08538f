#!/bin/sh
# Line coalescer unit tests and planted faults
set -u
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/core/unit}
jobs=${JOBS:-2}
mkdir -p "$build"
status=0

# Build one testbench with Verilator against a set of RTL files, run it and
# report its verdict. The C++ is compiled at -O0, which builds twice as fast
# and still runs the coalescer suite in seconds.
run() {
    name=$1; shift
    top=$(basename "$1" .sv)
    echo "run: $name"
    rm -rf "$build/$name.obj"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
            --top-module "$top" -Mdir "$build/$name.obj" "$@" > "$build/$name.compile" 2>&1; then
        echo "run: $name does not compile"
        tail -20 "$build/$name.compile"
        return 2
    fi
    timeout 600 "$build/$name.obj/V$top" > "$build/$name.log" 2>&1
    rm -rf "$build/$name.obj"
    grep -E "^tb_[a-z_]+: (rate|PASS|FAIL|ERROR|longest|highest|line counts|lines of other|early forms|kind flags|output order|output queue|paced|[0-9]+ advances|[0-9]+ operations right|[0-9]+ rewinds|[0-9]+ lines passed|[0-9]+ claimed fills|claims swept|[0-9]+ operations of an old|far records of|engine cycles|stored far tails|command FIFO|purge of [0-9])" "$build/$name.log" | head -50
    grep -q -E "^tb_[a-z_]+: PASS" "$build/$name.log"
}

run secded tb/unit/core/tb_secded.sv rtl/core/secded_encode.v rtl/core/secded_correct.v \
    rtl/core/secded_decode.v || status=1
run fifo tb/unit/core/tb_core_fifo.sv rtl/core/core_fifo.v || status=1
run coalescer tb/unit/core/tb_coalescer.sv rtl/core/*.v || status=1

# Stop here in a quick run, which leaves out the planted faults
if [ -n "${QUICK:-}" ]; then
    [ $status -eq 0 ] && echo "run: quick run passed" || echo "run: quick run FAILED"
    exit $status
fi

# Plant one fault per copy of the RTL; each must make the testbench fail.
# Up to $jobs copies build and run at once, and each leaves its verdict in a file.
plant() {
    fault=$1; file=$2; from=$3; to=$4
    copy=$build/planted_$fault
    rm -rf "$copy"; mkdir -p "$copy"
    cp rtl/core/*.v "$copy/"
    if ! python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit("plant: line not found in " + path)
open(path, "w").write(text.replace(old, new, 1))
PY
    then
        echo "plant: $fault could not be planted" > "$copy.verdict"
        return
    fi
    echo "plant: $fault planted in $file"
    (
        run "planted_$fault" tb/unit/core/tb_coalescer.sv "$copy"/*.v > "$copy.out" 2>&1
        case $? in
            0) echo "plant: $fault was NOT caught" ;;
            1) echo "plant: $fault caught" ;;
            *) echo "plant: $fault does not build, see $copy.out" ;;
        esac > "$copy.verdict"
    ) &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait
        running=0
    fi
}

running=0
rm -f "$build"/planted_*.verdict

plant no_line_loop coalescer_pipe.v \
    "wire [31:0] source = loop ? s6_line[32*c +: 32] : s5_base_line[32*c +: 32];" \
    "wire [31:0] source = s5_base_line[32*c +: 32];"
plant written_on_store_image coalescer_pipe.v \
    "                            img_direct = 1'b1;" \
    "                            img_direct = 1'b1;
                            wslot = 2'd3;"
plant no_single_correction secded_correct.v \
    "assign data = raw ^ flip;" \
    "assign data = raw;"
plant no_far_tail store_engine.v \
    "if (head_rdata[11]) begin
                        state <= S_FAR_READ;" \
    "if (1'b1) begin
                        state <= S_FAR_READ;"
plant no_order_hold coalescer_pipe.v \
    "wire         order_defer = s4[654] & ~order_room & (in_pend != 4'd0);" \
    "wire         order_defer = 1'b0;"
plant record_bound_8 coalescer_pipe.v \
    "cmd_space <= (cmd_ahead < 5'd6)" \
    "cmd_space <= (cmd_ahead < 5'd8)"
plant no_queue_repeat_hold coalescer_pipe.v \
    "wire cmd_repeat_waits = ~cmd_waiting[5] &" \
    "wire cmd_repeat_waits = 1'b0 &"
plant repeat_hold_every_queue coalescer_pipe.v \
    "wire rec_queue_held = head_seen ? head_queue_held : queue_hold;" \
    "wire rec_queue_held = queue_hold;"
plant records_past_fifo coalescer_pipe.v \
    "cmd_space <= (cmd_ahead < 5'd6)" \
    "cmd_space <= (cmd_ahead < 5'd20)"
plant held_without_far_records coalescer_core.v \
    "{1'b0, far_full} + {1'b0, far_waiting};" \
    "{1'b0, far_full} + {1'b0, 6'd0};"
plant teardown_drops_open_mask coalescer_pipe.v \
    "wire [3:0]   adv_mask = adv_line[3:0];" \
    "wire [3:0]   adv_mask = in_td ? 4'd0 : adv_line[3:0];"
plant no_refill_defer coalescer_pipe.v \
    "end else if (rp_defer || s4_defer_behind) begin" \
    "end else if (s4_defer_behind) begin"
plant gap_not_lowered coalescer_pipe.v \
    "if (!in_far || rec_gap < in_gap)" \
    "if (!in_far)"
plant refill_misses_window coalescer_pipe.v \
    "(|(line_hit[7:1] & gap_above[7:1])) |" \
    "1'b0 |"
plant reissue_without_rewind coalescer_pipe.v \
    "wire         s4_squash = s4_valid & s4[656] & (defer_rewind | s4_stale_epoch);" \
    "wire         s4_squash = 1'b0;"
plant global_refill_hold coalescer_pipe.v \
    "rec_valid & cfg_accept_enable & space & cmd_space & record_room &" \
    "rec_valid & cfg_accept_enable & space & cmd_space & record_room & (refills_open == 8'd0) &"
plant teardown_into_busy_pipeline coalescer_pipe.v \
    "~take_defer & ~issue_valid & ~s1_valid & ~s2_valid & ~s3_valid;" \
    "~take_defer;"

plant skip_without_advance coalescer_pipe.v \
    "skip_moved_reg <= s3_same_skip ? skip_moved : s3_skip_base;
        behind_moved_reg <= s3_same_skip ? skip_moved : s3_skip_base;" \
    "skip_moved_reg <= s3_same_skip ? skip_kept : s3_skip_base;
        behind_moved_reg <= s3_same_skip ? skip_kept : s3_skip_base;"
plant no_store_out_place coalescer_pipe.v \
    "s5_o_reserve <= (c_valid & (c_kind == CMD_STOREOUT)) | claim;
        s5_o_fill <= ((s4_kind == OP_GM) & s4_aux[105]) | claim_fill;" \
    "s5_o_reserve <= claim;
        s5_o_fill <= claim_fill;"
plant no_index_raise output_queue.v \
    "end else if (ring_take && pass_same) begin" \
    "end else if (1'b0) begin"
plant pass_without_floor output_queue.v \
    "{slot_head[543:540], wait_valid & pass_same ? wait_floor : written_head, slot_head[539:0]};" \
    "{slot_head[543:540], written_head, slot_head[539:0]};"
# lost_hole_index (the moved index of a GM whose newest item has passed the
# waiting place, given to that place) is not planted, because it cannot
# change an output of this design. A moved index comes only from a GM or WF
# that completes the open line. The advance passes leaving lines, so the
# open line never has a store-out, and that GM fills the place of its
# queue's claimed line. Until that fill the claimed line is the open line
# and full, so every later item of its queue is a store-out place, and no
# place ever passes a waiting place. The newest item of the queue is
# therefore in the span of the waiting place only when it is that place,
# and then the late write into the waiting slot, a cycle earlier, gives
# the place the same index and merged flag. No item passes in between,
# since the image is in. All 1,536 such merges of the testbench (866dadd)
# had the newest item at the waiting slot.
plant claim_tag_every_place output_queue.v \
    ".write_enable(open_write)," \
    ".write_enable(reserve),"
plant no_pass output_queue.v \
    "wire use_ring = ~use_wait & ring_ready & (~wait_valid | (pass_open & ~image_here));" \
    "wire use_ring = ~use_wait & ring_ready & ~wait_valid;"
plant no_carry coalescer_pipe.v \
    "wire         carry_open = (in_fill == ~bit_s) & (in_pend != 4'd0);" \
    "wire         carry_open = 1'b0;"
plant no_claim_tag_bypass output_queue.v \
    "if (open_write && push_bits[11:1] == queue_next)" \
    "if (1'b0)"
plant no_claim_tag_early_bypass output_queue.v \
    "else if (open_early)" \
    "else if (1'b0)"
plant no_newest_slot_bypass output_queue.v \
    "newest_slot <= newest_early ? newest_early_slot : newest_ram_slot;" \
    "newest_slot <= newest_ram_slot;"
plant claim_tag_in_order output_queue.v \
    "wire         fill_order = fill & ~open;" \
    "wire         fill_order = fill;"
plant claim_tag_in_order_reserve output_queue.v \
    "wire         reserve_order = reserve & ~open;" \
    "wire         reserve_order = reserve;"
plant claim_without_place coalescer_pipe.v \
    "s5_o_reserve <= (c_valid & (c_kind == CMD_STOREOUT)) | claim;" \
    "s5_o_reserve <= c_valid & (c_kind == CMD_STOREOUT);"
plant image_flag_without_fill output_queue.v \
    "wire         here_ahead = image_in[tag_ahead] | fill_ahead;" \
    "wire         here_ahead = image_in[tag_ahead];"
plant claimed_partial coalescer_pipe.v \
    "wire         open_claimed = in_fill == 4'b1111;" \
    "wire         open_claimed = 1'b0;"
plant index_any_queue output_queue.v \
    "wire [5:0]   written_slot_late = merge_late ? newest_slot : place_slot_late;" \
    "wire [5:0]   written_slot_late = merge_late ? place_slot_late - 6'd1 : place_slot_late;"
plant short_flush_pacing store_engine.v \
    "localparam [7:0] PACE_CYCLES = 8'd150;" \
    "localparam [7:0] PACE_CYCLES = 8'd40;"
plant early_pace_turn store_engine.v \
    "pace_due <= ~pace_start & (pace_left <= 8'd2);" \
    "pace_due <= ~pace_start & (pace_left <= 8'd3);"
plant no_cached_tail store_engine.v \
    "tail_hit <= tail_valid & (tail_queue == c_queue);
            park_hit <= park_valid & (park_queue == c_queue);" \
    "tail_hit <= 1'b0;
            park_hit <= 1'b0;"
plant no_parked_tail store_engine.v \
    "park_hit <= park_valid & (park_queue == c_queue);" \
    "park_hit <= 1'b0;"
plant park_over_newer_row store_engine.v \
    "if (tail_valid && park_dirty) begin" \
    "if (1'b0) begin"
plant short_tail_join store_engine.v \
    "tail_row <= {tail_prev_row[43:26], rec_line, tail_row[11:0]};" \
    "tail_row <= {tail_prev_row[43:26], rec_prev, tail_row[11:0]};"
plant no_stored_prev_node store_engine.v \
    "tail_prev_ram_known <= tail_rdata[21];" \
    "tail_prev_ram_known <= 1'b0;"
plant stale_prev_after_refill store_engine.v \
    "tail_write <= ~cur[11] & (cur[9:0] == tail);" \
    "tail_write <= 1'b0;"
plant stale_prev_after_insert store_engine.v \
    "{1'b0, 11'h400, tail};
                        if (cur[11]) begin" \
    "{1'b1, 1'b0, prev[9:0], tail};
                        if (cur[11]) begin"
plant stale_prev_after_join store_engine.v \
    "tail_wdata <= tail_moved(next_row[11], cur[9:0], tail);" \
    "tail_wdata <= tail_moved(next_row[11], row[9:0], tail);"
plant walk_without_turns store_engine.v \
    "end else if (own_hold && walk_steps == 2'd0 && staged_takes) begin" \
    "end else if (1'b0) begin"
plant walk_dropped_at_turn store_engine.v \
    "walk_parked <= 1'b1;
                        own_hold <= 1'b0;" \
    "walk_parked <= 1'b1;
                        own_hold <= 1'b1;"
plant lost_displaced_write store_engine.v \
    "fsm_row_write <= fsm_row_write & row_read_now;" \
    "fsm_row_write <= 1'b0;"
plant forward_stale_fill store_engine.v \
    "tail_fills <= ((forward_mask | c_rec_bit) == 4'b1111);" \
    "tail_fills <= ((tail_row[25:22] | c_rec_bit) == 4'b1111);"
plant forward_stale_line store_engine.v \
    "tail_same <= ~fast_complete & (rec_line == c_rec_line);" \
    "tail_same <= ~fast_complete & (tail_row[39:26] == c_rec_line);"
plant direct_read_stale_entry store_engine.v \
    "job_entries[10*b +: 10] <= (k_slot == b[1:0]) ? k_head :" \
    "job_entries[10*b +: 10] <= (k_slot == b[1:0]) ? tail_entries[10*b +: 10] :"
plant generation_always_matches coalescer_pipe.v \
    "s4_gen_match <= s3[660] == (s3_same_ctx ? ctx_kept[C_GEN] : s3_base_ctx[C_GEN]);" \
    "s4_gen_match <= 1'b1;"
plant generation_from_base coalescer_pipe.v \
    "s4_gen_match <= s3[660] == (s3_same_ctx ? ctx_kept[C_GEN] : s3_base_ctx[C_GEN]);" \
    "s4_gen_match <= s3[660] == s3_base_ctx[C_GEN];"

# Collect the verdicts. Every plant must be caught, except one listed in
# tb/unit/core/plant_misses.txt with its reason, which is reported as a
# listed miss.
wait
for verdict in "$build"/planted_*.verdict; do
    [ -f "$verdict" ] || { echo "plant: no verdicts"; status=1; break; }
    cat "$verdict"
    grep -q " caught$" "$verdict" && ! grep -q "NOT caught" "$verdict" && continue
    fault=$(basename "$verdict" .verdict)
    fault=${fault#planted_}
    if grep -q "NOT caught" "$verdict" && grep -q "^$fault	" tb/unit/core/plant_misses.txt; then
        echo "plant: $fault is a listed miss: $(grep "^$fault	" tb/unit/core/plant_misses.txt | cut -f2)"
    else
        status=1
    fi
done

[ $status -eq 0 ] && echo "run: all unit checks passed" || echo "run: FAILED"
exit $status
