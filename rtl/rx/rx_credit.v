// Receive credits
module rx_credit #(
    parameter UNITS_AHEAD_LIMIT = 423
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        link_up,
    input  wire        grant_allowed,
    input  wire [7:0]  accepted,
    input  wire [7:0]  general,
    input  wire [10:0] store_used,
    input  wire        frame_done,
    input  wire        frame_done_general,
    input  wire [11:0] out_units_queued,
    input  wire [5:0]  out_lines_held,
    input  wire [11:0] lines_three,
    input  wire [4:0]  frame_limit,
    input  wire [4:0]  early_limit,
    output reg         credit_frame,
    output reg         credit_early
);

    localparam [12:0] AHEAD_LIMIT = UNITS_AHEAD_LIMIT;

    reg [7:0] accepted_seen;
    reg [7:0] general_seen;
    reg [5:0] frame_out;
    reg [5:0] early_out;
    reg [6:0] accepted_undone;
    reg [6:0] general_unplaced;
    reg [1:0] frame_wait;
    reg [1:0] early_wait;

    // The published count moves at most once per frame, 64 ns, so it steps
    // by one at most between two core cycles
    wire       accepted_step = accepted != accepted_seen;
    wire       general_step  = general != general_seen;
    wire       placed        = frame_done && frame_done_general;

    // A frame is counted from its grant until frame_done: first as a credit
    // out, then as an accepted frame
    wire [7:0] frame_total = {2'b00, frame_out} + {1'b0, accepted_undone};

    // Bound the lines that the records in flight can complete, the new
    // frame included and every frame charged as four records. With
    // N = 4 (frames + 1) records and T three-slot lines, the most is
    // (N + min(N, T)) / 2, which is 2 (frames + 1) plus half of min(N, T).
    wire [4:0]  frames_now = frame_total[7:5] != 3'd0 ? 5'd31 : frame_total[4:0];
    wire [7:0]  three_now  = lines_three[11:8] != 4'd0 ? 8'hFF : lines_three[7:0];

    // Compute the room left for output units in three registered steps. A
    // grant then sees frame and three-slot counts three cycles old, so it
    // waits while either count stands above the one that the room was
    // computed from, because the room only shrinks as the counts grow. Up
    // to two more three-slot lines complete at most one more line, so for
    // those the grant goes on with a room of one line less. A room for one
    // frame fewer is kept beside it, so that a frame done is used at once.
    reg [4:0]  frames_first;
    reg [7:0]  three_first;
    reg [4:0]  frames_second;
    reg [7:0]  three_second;
    reg [12:0] base_second;
    reg [6:0]  half_alone;
    reg [4:0]  frames_sampled;
    reg [7:0]  three_sampled;
    reg [8:0]  three_margin;
    reg [12:0] room;
    reg        room_valid;
    reg [12:0] room_short;
    reg        room_short_valid;
    reg [12:0] base_fewer;
    reg        base_fewer_valid;
    reg [6:0]  half_fewer;
    reg [12:0] room_fewer;
    reg        room_fewer_valid;

    wire [5:0]  frames_new   = {1'b0, frames_first} + 6'd1;
    wire [6:0]  half_records = {frames_new, 1'b0};
    wire [6:0]  half_three   = three_first[7:1];
    wire [13:0] room_next   = {1'b0, base_second} - {3'd0, half_alone, 4'b0000} - {7'd0, half_alone};
    wire [13:0] room_less   = room_next - 14'd17;
    wire [6:0]  half_first  = {1'b0, frames_first, 1'b0};
    wire [13:0] fewer_next  = {1'b0, base_fewer} - {3'd0, half_fewer, 4'b0000} - {7'd0, half_fewer};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frames_first   <= 5'd0;
            three_first    <= 8'd0;
            frames_second  <= 5'd0;
            three_second   <= 8'd0;
            base_second    <= 13'd0;
            half_alone     <= 7'd0;
            frames_sampled <= 5'd0;
            three_sampled  <= 8'd0;
            three_margin   <= 9'd0;
            room           <= 13'd0;
            room_valid     <= 1'b0;
            room_short     <= 13'd0;
            room_short_valid <= 1'b0;
            base_fewer     <= 13'd0;
            base_fewer_valid <= 1'b0;
            half_fewer     <= 7'd0;
            room_fewer     <= 13'd0;
            room_fewer_valid <= 1'b0;
        end else begin
            frames_first   <= frames_now;
            three_first    <= three_now;

            frames_second  <= frames_first;
            three_second   <= three_first;
            base_second    <= AHEAD_LIMIT - {2'd0, frames_new, 5'd0} - {6'd0, frames_new, 1'b0};
            half_alone     <= half_three < half_records ? half_three : half_records;
            base_fewer     <= AHEAD_LIMIT - {3'd0, frames_first, 5'd0} - {7'd0, frames_first, 1'b0};
            base_fewer_valid <= frames_first != 5'd0;
            half_fewer     <= half_three < half_first ? half_three : half_first;

            frames_sampled <= frames_second;
            three_sampled  <= three_second;
            three_margin   <= {1'b0, three_second} + 9'd2;
            room           <= room_next[12:0];
            room_valid     <= !base_second[12] && !room_next[13];
            room_short     <= room_less[12:0];
            room_short_valid <= !base_second[12] && !room_less[13];
            room_fewer     <= fewer_next[12:0];
            room_fewer_valid <= base_fewer_valid && !base_fewer[12] && !fewer_next[13];
        end
    end

    // Compare the units ahead with the room
    wire [12:0] units_ahead   = {1'b0, out_units_queued} + {3'd0, out_lines_held, 4'd0} +
                                {7'd0, out_lines_held};
    wire        frames_steady = frames_now <= frames_sampled;
    wire        frames_fewer  = frames_now < frames_sampled;
    wire        three_steady  = three_now <= three_sampled;
    wire        room_left     = (frames_steady && room_valid && three_steady && units_ahead <= room) ||
                                (frames_steady && room_short_valid && {1'b0, three_now} <= three_margin &&
                                 units_ahead <= room_short) ||
                                (frames_fewer && room_fewer_valid && three_steady &&
                                 units_ahead <= room_fewer);

    wire        frame_grant = link_up && grant_allowed && frame_wait == 2'd0 &&
                              frame_total < {3'd0, frame_limit} && room_left;

    // Grant an early credit while the store keeps four entries for every
    // general frame granted and not yet done, the new one included
    wire [7:0]  general_total = {2'b00, early_out} + {1'b0, general_unplaced};
    wire [7:0]  general_held  = general_total + 8'd1;
    wire [11:0] store_need    = {1'b0, store_used} + {2'b00, general_held, 2'b00};
    wire        early_grant   = link_up && grant_allowed && early_wait == 2'd0 &&
                                general_total < {3'd0, early_limit} && store_need <= 12'd1024;

    // Every frame accepted in an epoch spent a credit of that epoch, resends
    // included, so the counts out clear at a restart and nothing of the old
    // epoch is kept. Accepted frames go on counting until they are placed.
    wire frame_take = accepted_step && frame_out != 6'd0;
    wire early_take = general_step && early_out != 6'd0;

    // Prepare both counts so that a grant only selects one
    wire [5:0] frame_kept = frame_out - {5'd0, frame_take};
    wire [5:0] frame_more = frame_out + {5'd0, !frame_take};
    wire [5:0] early_kept = early_out - {5'd0, early_take};
    wire [5:0] early_more = early_out + {5'd0, !early_take};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            accepted_seen    <= 8'd0;
            general_seen     <= 8'd0;
            frame_out        <= 6'd0;
            early_out        <= 6'd0;
            accepted_undone  <= 7'd0;
            general_unplaced <= 7'd0;
            frame_wait       <= 2'd0;
            early_wait       <= 2'd0;
            credit_frame     <= 1'b0;
            credit_early     <= 1'b0;
        end else begin
            accepted_seen <= accepted;
            general_seen  <= general;

            if (!link_up) begin
                frame_out <= 6'd0;
                early_out <= 6'd0;
            end else begin
                frame_out <= frame_grant ? frame_more : frame_kept;
                early_out <= early_grant ? early_more : early_kept;
            end

            // Count accepted frames until their last record is placed
            if (accepted_step && !frame_done && accepted_undone != 7'd127)
                accepted_undone <= accepted_undone + 7'd1;
            else if (!accepted_step && frame_done && accepted_undone != 7'd0)
                accepted_undone <= accepted_undone - 7'd1;

            if (general_step && !placed && general_unplaced != 7'd127)
                general_unplaced <= general_unplaced + 7'd1;
            else if (!general_step && placed && general_unplaced != 7'd0)
                general_unplaced <= general_unplaced - 7'd1;

            // Space toggles at least four cycles apart
            if (frame_grant) begin
                credit_frame <= ~credit_frame;
                frame_wait   <= 2'd3;
            end else if (frame_wait != 2'd0) begin
                frame_wait <= frame_wait - 2'd1;
            end

            if (early_grant) begin
                credit_early <= ~credit_early;
                early_wait   <= 2'd3;
            end else if (early_wait != 2'd0) begin
                early_wait <= early_wait - 2'd1;
            end
        end
    end

endmodule
