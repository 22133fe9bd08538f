// Credit loop monitor
`timescale 1ps/1ps
module loop_monitor;
  import tb_pkg::*;

`ifdef TB_CREDIT_UNIT
  // Stages of a frame credit, in loop order
  localparam integer GRANT   = 0;
  localparam integer PIN     = 1;
  localparam integer COUNTED = 2;
  localparam integer STARTED = 3;
  localparam integer PUBLISH = 4;
  localparam integer CROSSED = 5;
  localparam integer TAKEN   = 6;
  localparam integer AT_S4   = 7;
  localparam integer PLACED  = 8;
  localparam integer DONE    = 9;
  localparam integer STAGES  = 10;
  localparam integer DEPTH   = 64;

  // The k-th event of every stage belongs to the k-th credit granted, since
  // credits, frames and frame ends all keep their order
  time    stage_time [0:STAGES-1][0:DEPTH-1];
  integer pushed [0:STAGES-1];
  reg     running = 1'b1;
  reg     granted = 1'b0;

  initial for (integer s = 0; s < STAGES; s = s + 1) pushed[s] = 0;

  task automatic stop(input string reason);
    if (running) begin
      running = 1'b0;
      $fdisplay(log_fd, "LSTOP %0t %s", $time, reason);
    end
  endtask

  task automatic push(input integer stage, input time at);
    if (running && granted) begin
      if (pushed[stage] - pushed[DONE] >= DEPTH) begin
        stop($sformatf("stage %0d holds %0d frames", stage, DEPTH));
      end else if (stage != GRANT && pushed[stage] >= pushed[stage - 1]) begin
        stop($sformatf("stage %0d ahead of stage %0d", stage, stage - 1));
      end else begin
        stage_time[stage][pushed[stage] % DEPTH] = at;
        pushed[stage] = pushed[stage] + 1;
      end
    end
  endtask

  // Write one line per frame once its done reaches the credit unit
  task automatic frame_finished();
    integer k;
    begin
      k = (pushed[DONE] - 1) % DEPTH;
      $fwrite(log_fd, "LOOP");
      for (integer s = 0; s < STAGES; s = s + 1) $fwrite(log_fd, " %0t", stage_time[s][k]);
      $fwrite(log_fd, "\n");
    end
  endtask

  // Credit pin and ASIC side
  always @(tb_top.rx_credit_frame) push(PIN, $time);
  always @(tb_top.asic.frame_credit_counted) push(COUNTED, $time);
  always @(tb_top.asic.frame_credit_spent) push(STARTED, $time);
  always @(tb_top.asic.frame_credits_lost) if (granted) stop("the ASIC lost its credits");

  // Publish of a frame into the receive FIFO, at the edge that counts it
  always @(posedge `TB_RECEIVE_LINK.frame.clk)
    if (`TB_RECEIVE_LINK.frame.publish === 1'b1) push(PUBLISH, $time);

  // Core side, each event timed at the start of the cycle in which it shows
  time       cycle_start = 0;
  reg  [7:0] published_seen = 8'd0;
  reg  [7:0] published_now;
  reg  [4:0] frames_history [0:1];
  reg [11:0] units_history [0:1];
  reg  [5:0] held_history [0:1];
  reg [11:0] three_history [0:1];
  reg [12:0] later_history [0:1];
  reg [11:0] filled_history [0:1];
  reg  [1:0] flush_history;
  reg  [1:0] far_history [0:1];
  reg  [5:0] queued_history [0:1];
  reg        link_seen = 1'b0;

  // Running sums for the time means
  longint cycles = 0;
  longint sum_frames = 0;
  longint sum_units = 0;
  longint sum_held = 0;
  longint sum_queued = 0;

  always @(posedge `TB_CREDIT_UNIT.clk) begin
    // Log the snapshot that decided this cycle's grant, two cycles old
    if (`TB_CREDIT_UNIT.frame_grant === 1'b1) begin
      granted = 1'b1;
      push(GRANT, cycle_start);
      if (running)
        $fdisplay(log_fd, "LGRANT %0t %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle_start,
                  frames_history[1], units_history[1], held_history[1], three_history[1],
                  later_history[1], filled_history[1], flush_history[1], far_history[1],
                  queued_history[1], `TB_CREDIT_UNIT.frame_limit);
    end
    frames_history[1] = frames_history[0];
    units_history[1]  = units_history[0];
    held_history[1]   = held_history[0];
    three_history[1]  = three_history[0];
    later_history[1]  = later_history[0];
    filled_history[1] = filled_history[0];
    flush_history[1]  = flush_history[0];
    far_history[1]    = far_history[0];
    queued_history[1] = queued_history[0];
    frames_history[0] = `TB_CREDIT_UNIT.frames_now;
    units_history[0]  = `TB_CREDIT_UNIT.units_arrived;
    held_history[0]   = `TB_CREDIT_UNIT.held_arrived;
    three_history[0]  = `TB_CREDIT_UNIT.three_arrived;
    later_history[0]  = `TB_CREDIT_UNIT.later_arrived;
    filled_history[0] = `TB_CREDIT_UNIT.filled_arrived;
    flush_history[0]  = `TB_CREDIT_UNIT.flush_out;
    // Far field: 0 off, 1 slow level, 2 fast level
    far_history[0]    = !`TB_CREDIT_UNIT.far_arrived ? 2'd0 : `TB_CREDIT_UNIT.slow_arrived ? 2'd1 : 2'd2;
    queued_history[0] = `TB_CREDIT_UNIT.queued_arrived;

    // Follow the frame through the FIFO crossing and the coalescer
    published_now = `TB_RECEIVE_LINK.published_core;
    for (integer step = 0; step < 8'(published_now - published_seen); step = step + 1)
      push(CROSSED, cycle_start);
    published_seen = published_now;
    if (`TB_RECEIVE_LINK.rec_valid === 1'b1 && `TB_RECEIVE_LINK.rec_ready === 1'b1 &&
        `TB_RECEIVE_LINK.rec_frame_last === 1'b1)
      push(TAKEN, cycle_start);
    if (`TB_PIPE.s4_valid === 1'b1 && `TB_PIPE.frame_end === 1'b1) push(AT_S4, cycle_start);
    if (`TB_PIPE.frame_done === 1'b1) push(PLACED, cycle_start);
    if (`TB_CREDIT_UNIT.done_arrived === 1'b1) begin
      push(DONE, cycle_start);
      if (running && granted) frame_finished();
    end

    // Stop at a restart, which clears the credits out of order
    if (`TB_CREDIT_UNIT.link_up === 1'b1) link_seen = 1'b1;
    else if (link_seen && granted) stop("the receive link left UP");

    cycles     = cycles + 1;
    sum_frames = sum_frames + longint'(frames_history[0]);
    sum_units  = sum_units + longint'(units_history[0]);
    sum_held   = sum_held + longint'(held_history[0]);
    sum_queued = sum_queued + longint'(queued_history[0]);
    cycle_start = $time;
  end

  // Log the running sums every microsecond
  initial forever begin
    #1000000;
    if (log_fd != 0)
      $fdisplay(log_fd, "LSUM %0t %0d %0d %0d %0d %0d", $time, cycles, sum_frames, sum_units, sum_held,
                sum_queued);
  end
`endif

endmodule
