// Output queue with reserved places

module output_queue (
    input  wire         clk,
    input  wire         rst,

    input  wire         push,
    input  wire         reserve,
    input  wire [559:0] push_bits,
    input  wire         fill,
    input  wire         fill_void,
    input  wire         open,
    input  wire [10:0]  queue_ahead,

    output wire         head_valid,
    output wire [559:0] head_bits,
    input  wire         pop,

    output reg  [6:0]   count,
    output wire [6:0]   lines,
    output reg  [4:0]   reserved
);

    // Place items and reservations in order
    reg  [5:0]   write_ptr;
    reg  [5:0]   read_ptr;
    reg  [5:0]   read_ahead;
    reg  [6:0]   ring_count;
    reg          wait_valid;
    reg  [5:0]   wait_slot;
    reg  [3:0]   wait_tag;
    reg  [5:0]   wait_span;
    reg  [3:0]   wait_size;
    reg  [10:0]  wait_queue;
    reg  [15:0]  wait_written;
    reg          wait_merged;
    reg          pass_open;
    reg          pass_same;
    reg          merge_hole;
    reg  [5:0]   newest_late;
    reg  [15:0]  written_hole;
    reg  [15:0]  wait_floor;
    reg          wait_floor_held;
    reg  [543:0] slots [0:63];
    reg  [15:0]  written_slots [0:63];
    wire [543:0] slot_head = slots[read_ptr];

    // A fill that moves the written index writes it into the newest item
    // of its queue, in place of an item of kind 1 behind it, because every
    // such item costs the write scheduler a job without a frame. The newest
    // item is the fill's own place or one behind it, so it is still queued.
    wire         merge = push & fill;
    wire         place = (push & ~fill) | reserve;

    // Number every place with a tag in reservation order. Places leave in
    // that order and the pipeline holds records from 8 places, so the 16
    // tags are never reused while in use.
    reg  [3:0]   tag_next;
    wire         reserve_order = reserve & ~open;
    wire         fill_order = fill & ~open;

    always @(posedge clk or posedge rst) begin
        if (rst)
            tag_next <= 4'd0;
        else if (reserve)
            tag_next <= tag_next + 4'd1;
    end

    // Find the tag of a store-out fill in the order of the store-out places,
    // since the engine returns their GMs in command order
    wire [3:0]   order_tag;

    /* verilator lint_off PINCONNECTEMPTY */
    core_fifo #(.WIDTH(4), .DEPTH_LOG2(4), .HEAD_REG(1)) order_tags (
        .clk(clk), .rst(rst), .push(reserve_order), .push_data(tag_next),
        .pop(fill_order), .head(order_tag), .empty(), .count()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Follow the queue of the next operation, given two cycles ahead
    reg  [10:0]  queue_next;

    always @(posedge clk)
        queue_next <= queue_ahead;

    // Find the tag of a claimed line by its queue. A queue has at most one
    // claimed line, so the word stays valid until the fill. The RAM is read
    // two cycles ahead into a register, and a reservation of the same queue
    // in either of those cycles is taken from the write port instead,
    // because the read has already passed it.
    wire         open_write = reserve & open;
    wire [3:0]   open_ram_tag;
    reg          open_early;
    reg  [3:0]   open_early_tag;
    reg  [3:0]   open_tag;

    core_ram #(.WIDTH(4), .ADDR_BITS(11), .OUTPUT_REG(0)) open_tags (
        .clk(clk), .write_enable(open_write), .write_addr(push_bits[11:1]), .write_data(tag_next),
        .read_addr(queue_ahead), .read_data(open_ram_tag)
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            open_early <= 1'b0;
        else
            open_early <= open_write & (push_bits[11:1] == queue_ahead);
    end

    always @(posedge clk) begin
        open_early_tag <= tag_next;
        if (open_write && push_bits[11:1] == queue_next)
            open_tag <= tag_next;
        else if (open_early)
            open_tag <= open_early_tag;
        else
            open_tag <= open_ram_tag;
    end

    wire [3:0]   fill_tag = ~open ? order_tag : open_tag;

    // Keep the images of reserved places by tag beside the queue, so that a
    // fill never needs the write port of the queue that the same operation
    // may push into, and a fill may come ahead of older places
    reg  [526:0] images [0:15];
    reg  [15:0]  image_in;
    reg  [15:0]  image_void;
    reg  [4:0]   image_count;
    wire         image_pop;

    always @(posedge clk) begin
        if (fill)
            images[fill_tag] <= {push_bits[539], push_bits[25:12], push_bits[537:26]};
    end

    // Find the newest item of each queue. The RAM is read a cycle ahead
    // of the merge into a register, and a place of the same queue in that
    // cycle is taken from the write port instead.
    wire [5:0]   newest_ram_slot;
    reg          newest_early;
    reg  [5:0]   newest_early_slot;
    reg  [5:0]   newest_slot;

    core_ram #(.WIDTH(6), .ADDR_BITS(11), .OUTPUT_REG(0)) newest_ram (
        .clk(clk), .write_enable(place), .write_addr(push_bits[11:1]), .write_data(write_ptr),
        .read_addr(queue_next), .read_data(newest_ram_slot)
    );

    always @(posedge clk or posedge rst) begin
        if (rst)
            newest_early <= 1'b0;
        else
            newest_early <= place & (push_bits[11:1] == queue_next);
    end

    always @(posedge clk) begin
        newest_early_slot <= write_ptr;
        newest_slot <= newest_early ? newest_early_slot : newest_ram_slot;
    end

    always @(posedge clk) begin
        if (place)
            slots[write_ptr] <= {push_bits[559:556], push_bits[539:0]};
    end

    // Write the written index a cycle late, once the slot of a merge has
    // been read. A place and a merge never come in the same cycle, so one
    // write port serves both.
    reg          written_late;
    reg          merge_late;
    reg  [5:0]   place_slot_late;
    reg  [15:0]  written_index_late;
    wire [5:0]   written_slot_late = merge_late ? newest_slot : place_slot_late;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            written_late <= 1'b0;
            merge_late <= 1'b0;
        end else begin
            written_late <= place | merge;
            merge_late <= merge;
        end
    end

    always @(posedge clk) begin
        place_slot_late <= write_ptr;
        written_index_late <= push_bits[555:540];
        if (written_late)
            written_slots[written_slot_late] <= written_index_late;
    end

    // Take the written index of an item placed in the last cycle from the
    // late register, since it reaches the head at once in an empty queue
    wire         written_bypass = written_late & ~merge_late & (place_slot_late == read_ptr);
    wire [15:0]  written_head = written_bypass ? written_index_late : written_slots[read_ptr];

    // Keep the reserved and merged flags of every place in RAMs of their
    // own, and those of the head in registers. The read pointer of the
    // slots drives more than 500 RAM cells, so a flag read through it left
    // the pop decision too late. Each flag register follows its RAM word
    // exactly: the next place's word is read ahead, and a write into the
    // word that becomes the head is taken from the write port instead.
    reg          reserved_slots [0:63];
    reg          merged_slots [0:63];
    reg  [3:0]   tag_slots [0:63];
    reg          head_reserved;
    reg          head_merged;
    reg  [3:0]   head_tag;

    always @(posedge clk) begin
        if (place) begin
            reserved_slots[write_ptr] <= reserve;
            tag_slots[write_ptr] <= tag_next;
        end
        if (written_late)
            merged_slots[written_slot_late] <= merge_late;
    end

    wire         reserved_ahead = reserved_slots[read_ahead];
    wire [3:0]   tag_ahead = tag_slots[read_ahead];
    wire         merged_ahead = merged_slots[read_ahead];
    wire         place_at_head = place & (write_ptr == read_ptr);
    wire         place_at_ahead = place & (write_ptr == read_ahead);
    wire         written_at_head = written_late & (written_slot_late == read_ptr);
    wire         written_at_ahead = written_late & (written_slot_late == read_ahead);

    // Present a reserved place with its image and the written index of its
    // reservation or the one moved into it later. Drop a place whose image
    // was void, unless it took a moved index, which then leaves alone as an
    // item of kind 1. A place waits a cycle while a merge is written, since
    // the merge may be its own.
    wire ring_any = ring_count != 7'd0;
    wire [3:0] image_tag = wait_valid ? wait_tag : head_tag;
    wire [526:0] image_head = images[image_tag];
    reg          head_image_here;
    reg          head_image_void;
    reg          wait_image_here;
    reg          wait_image_void;
    wire void_head = wait_valid ? wait_image_void : head_image_void;
    wire image_here = wait_valid ? wait_image_here : head_image_here;
    wire image_ready = image_here & ~merge_late;
    wire ring_ready = ring_any & (~head_reserved | (~wait_valid & image_ready));

    // Serve the waiting place as soon as its image is in, since it is older
    // than anything in the queue. Until then an item may pass it in its
    // second cycle at the head. Nothing passes once the image is in,
    // because the index that the fill moves may be written into the item.
    wire use_wait = wait_valid & image_ready & ~merge_hole;
    wire use_ring = ~use_wait & ring_ready & (~wait_valid | (pass_open & ~image_here));
    wire head_void = use_wait ? void_head : head_reserved & void_head;
    wire head_merged_now = use_wait ? wait_merged : head_merged;
    wire drop = (use_wait | use_ring) & head_void & ~head_merged_now;
    wire take = (head_valid & pop) | drop;
    wire wait_take = take & use_wait;
    wire ring_take = take & use_ring;

    // Move a place that reaches the head before its image to the wait
    // register, so that the items behind it can leave
    wire move = ~wait_valid & ring_any & head_reserved & ~image_here;
    wire advance = ring_take | move;

    // Follow the head's flags. A place never meets a merge, so a place into
    // the head's word clears its merged flag.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_reserved <= 1'b0;
            head_merged <= 1'b0;
            head_tag <= 4'd0;
        end else if (advance) begin
            head_reserved <= place_at_ahead ? reserve : reserved_ahead;
            head_merged <= ~place_at_ahead & (written_at_ahead ? merge_late : merged_ahead);
            head_tag <= place_at_ahead ? tag_next : tag_ahead;
        end else begin
            head_reserved <= place_at_head ? reserve : head_reserved;
            head_merged <= ~place_at_head & (written_at_head ? merge_late : head_merged);
            head_tag <= place_at_head ? tag_next : head_tag;
        end
    end

    assign head_valid = (use_wait | use_ring) & (~head_void | head_merged_now);
    assign head_bits = use_wait ?
        {wait_size, wait_written, image_head[526], 1'b0, image_head[511:0],
         image_head[525:512], wait_queue, head_void} :
        head_reserved ?
        {slot_head[543:540], written_head, image_head[526], 1'b0, image_head[511:0],
         image_head[525:512], slot_head[11:1], head_void} :
        {slot_head[543:540], wait_valid & pass_same ? wait_floor : written_head, slot_head[539:0]};
    assign image_pop = wait_take | (ring_take & head_reserved);

    // Keep the waiting place's fields, and take a moved index that is
    // written into its word. Its slot stays in use until it leaves, so the
    // count runs from that slot and covers the items that passed it.
    always @(posedge clk or posedge rst) begin
        if (rst)
            wait_valid <= 1'b0;
        else if (move)
            wait_valid <= 1'b1;
        else if (wait_take)
            wait_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (move)
            wait_tag <= head_tag;
        if (move) begin
            wait_slot <= read_ptr;
            wait_size <= slot_head[543:540];
            wait_queue <= slot_head[11:1];
            wait_written <= written_at_head ? written_index_late : written_head;
            wait_merged <= written_at_head ? merge_late : head_merged;
        end else if (merge_hole && newest_late - wait_slot < wait_span) begin
            wait_written <= written_hole;
            wait_merged <= 1'b1;
        end else if (written_late && written_slot_late == wait_slot) begin
            wait_written <= written_index_late;
            wait_merged <= merge_late;
        end else if (ring_take && pass_same) begin
            wait_written <= written_head;
        end
        wait_span <= move ? 6'd1 : wait_span + {5'd0, ring_take};
    end

    // Give a moved index whose item has already passed the waiting place to
    // that place. The place's GM moved it, and nothing of its queue is left
    // in the queue, so the index must leave with the place.
    always @(posedge clk or posedge rst) begin
        if (rst)
            merge_hole <= 1'b0;
        else
            merge_hole <= merge_late & wait_valid;
    end

    always @(posedge clk) begin
        newest_late <= newest_slot;
        written_hole <= written_index_late;
    end

    // Keep the written index of the place's reservation. An advance may have
    // passed the place's line, so an item of its queue passes the place with
    // that index, and the place takes the item's index and leaves with it.
    // A place that took a moved index before it waited holds such items.
    always @(posedge clk) begin
        if (move) begin
            wait_floor <= written_at_head ? written_index_late : written_head;
            wait_floor_held <= written_at_head ? merge_late : head_merged;
        end
    end

    // Decide a pass from the head and the waiting place of the cycle before
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pass_open <= 1'b0;
            pass_same <= 1'b0;
        end else begin
            pass_open <= wait_valid & ~wait_take & ring_any & ~advance & ~head_reserved &
                         ((slot_head[11:1] != wait_queue) | ~wait_floor_held);
            pass_same <= slot_head[11:1] == wait_queue;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr <= 6'd0;
            read_ptr <= 6'd0;
            read_ahead <= 6'd1;
            count <= 7'd0;
            ring_count <= 7'd0;
            reserved <= 5'd0;
        end else begin
            if (place)
                write_ptr <= write_ptr + 6'd1;
            if (advance) begin
                read_ptr <= read_ptr + 6'd1;
                read_ahead <= read_ahead + 6'd1;
            end
            ring_count <= ring_count + {6'd0, place} - {6'd0, advance};
            count <= count + {6'd0, place} - {6'd0, ring_take & ~wait_valid} -
                     (wait_take ? {1'b0, wait_span} : 7'd0);
            reserved <= reserved + {4'd0, reserve} - {4'd0, image_pop};
        end
    end

    // Mark the images in by tag, and free a tag as its place leaves
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            image_in <= 16'd0;
            image_count <= 5'd0;
        end else begin
            image_in <= (image_in & ~({15'd0, image_pop} << image_tag)) | ({15'd0, fill} << fill_tag);
            image_count <= image_count + {4'd0, fill} - {4'd0, image_pop};
        end
    end

    always @(posedge clk) begin
        if (fill)
            image_void[fill_tag] <= fill_void;
    end

    // Follow the image flags of the head and of the waiting place in
    // registers, a cycle ahead of the tags. A flag read through the tag
    // mux left the pop decision too late. A flag is never cleared here,
    // because the tag that leaves is never the next head's or waiting tag.
    wire         fill_next = fill & (fill_tag == tag_next);
    wire         fill_ahead = fill & (fill_tag == tag_ahead);
    wire         fill_head = fill & (fill_tag == head_tag);
    wire         fill_wait = fill & (fill_tag == wait_tag);
    wire         here_next = image_in[tag_next] | fill_next;
    wire         void_next = fill_next ? fill_void : image_void[tag_next];
    wire         here_ahead = image_in[tag_ahead] | fill_ahead;
    wire         void_ahead = fill_ahead ? fill_void : image_void[tag_ahead];
    wire         here_head = head_image_here | fill_head;
    wire         void_head_next = fill_head ? fill_void : head_image_void;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_image_here <= 1'b0;
            wait_image_here <= 1'b0;
        end else begin
            head_image_here <= advance ? (place_at_ahead ? here_next : here_ahead) :
                               place_at_head ? here_next : here_head;
            wait_image_here <= move ? here_head : wait_image_here | fill_wait;
        end
    end

    always @(posedge clk) begin
        head_image_void <= advance ? (place_at_ahead ? void_next : void_ahead) :
                           place_at_head ? void_next : void_head_next;
        wait_image_void <= move ? void_head_next : fill_wait ? fill_void : wait_image_void;
    end

    // Count the lines held: items, and reserved places whose image is in
    assign lines = ring_count + {6'd0, wait_valid} - {2'd0, reserved} + {2'd0, image_count};

endmodule
