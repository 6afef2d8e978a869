module xpc_log_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         log_reset,
    input  wire [3:0]   offer_valid,
    input  wire [207:0] offer_record,
    input  wire         host_request,
    input  wire [7:0]   host_address,
    output reg          host_done,
    output reg  [8:0]   log_count,
    output wire [2:0]   overflow,
    output wire         ram_ce,
    output wire         ram_we,
    output wire [7:0]   ram_address,
    output wire [63:0]  ram_write_data
);

    reg [51:0] entry [0:7];
    reg [2:0]  head;
    reg [2:0]  tail;
    reg [3:0]  fill;
    reg        occupied;
    reg [8:0]  log_room;
    reg [3:0]  slots;

    // slots[k] is set when a (k + 1)th event fits in this cycle, both in the
    // queue (the entry written to the log in this cycle is not yet free) and
    // in the log behind the queued records
    wire [1:0] rank1 = {1'b0, offer_valid[0]};
    wire [1:0] rank2 = rank1 + {1'b0, offer_valid[1]};
    wire [1:0] rank3 = rank2 + {1'b0, offer_valid[2]};
    wire [7:0] ranks = {rank3, rank2, rank1, 2'd0};

    // the accepted events are the first ones in bank order, up to the room,
    // and offered[k] and accepted[k] are set for at least k + 1 events
    wire [3:0] valid = offer_valid;
    wire [3:0] offered;
    wire [3:0] accepted = offered & slots;
    wire [4:0] accepted_one_hot = {accepted[3], accepted[2] & ~accepted[3], accepted[1] & ~accepted[2], accepted[0] & ~accepted[1], ~accepted[0]};
    wire [3:0] refused = offered & ~slots;

    assign offered[0] = valid[0] | valid[1] | valid[2] | valid[3];
    assign offered[1] = (valid[0] & valid[1]) | (valid[0] & valid[2]) | (valid[0] & valid[3]) | (valid[1] & valid[2]) | (valid[1] & valid[3]) | (valid[2] & valid[3]);
    assign offered[2] = (valid[0] & valid[1] & valid[2]) | (valid[0] & valid[1] & valid[3]) | (valid[0] & valid[2] & valid[3]) | (valid[1] & valid[2] & valid[3]);
    assign offered[3] = valid[0] & valid[1] & valid[2] & valid[3];

    // a log reset discards the events accepted in its cycle, while the refused
    // ones still count as overflow
    assign overflow = {2'd0, refused[0]} + {2'd0, refused[1]} + {2'd0, refused[2]} + {2'd0, refused[3]};

    // next state for each possible number of accepted events, worked out from
    // the registers alone and chosen late, to keep the loop short
    wire [3:0]  fill_base = fill - {3'd0, occupied};
    reg  [3:0]  fill_next;
    reg  [8:0]  room_next;
    reg  [3:0]  slots_next;
    reg  [2:0]  tail_next;
    reg  [3:0]  fill_option;
    reg  [3:0]  queue_free;
    integer     count;

    always @(*) begin
        fill_next = 4'd0;
        room_next = 9'd0;
        slots_next = 4'd0;
        tail_next = 3'd0;
        for (count = 0; count < 5; count = count + 1) begin
            fill_option = fill_base + count[3:0];
            queue_free = 4'd8 - fill_option;
            if (accepted_one_hot[count]) begin
                fill_next = fill_next | fill_option;
                room_next = room_next | (log_room - count[8:0]);
                tail_next = tail_next | (tail + count[2:0]);
                slots_next[0] = slots_next[0] | (queue_free > 4'd0 && log_room > count[8:0]);
                slots_next[1] = slots_next[1] | (queue_free > 4'd1 && log_room > count[8:0] + 9'd1);
                slots_next[2] = slots_next[2] | (queue_free > 4'd2 && log_room > count[8:0] + 9'd2);
                slots_next[3] = slots_next[3] | (queue_free > 4'd3 && log_room > count[8:0] + 9'd3);
            end
        end
    end

    // up to four entries in and one out, where entry s takes the accepted
    // event whose rank equals its distance from the tail
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slots_in
            wire [2:0]  distance = slot[2:0] - tail;
            wire        load = ~distance[2] & accepted[distance[1:0]];
            reg  [51:0] record;
            integer     source;

            always @(*) begin
                record = 52'd0;
                for (source = 0; source < 4; source = source + 1) begin
                    if (offer_valid[source] && ranks[2 * source +: 2] == distance[1:0]) begin
                        record = record | offer_record[52 * source +: 52];
                    end
                end
            end

            always @(posedge clk) begin
                if (load) begin
                    entry[slot] <= record;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || log_reset) begin
            head <= 3'd0;
            tail <= 3'd0;
            fill <= 4'd0;
            occupied <= 1'b0;
            log_room <= 9'd256;
            slots <= 4'b1111;
            log_count <= 9'd0;
        end else begin
            head <= head + {2'd0, occupied};
            tail <= tail_next;
            fill <= fill_next;
            occupied <= fill_next != 4'd0;
            log_room <= room_next;
            slots <= slots_next;
            log_count <= log_count + {8'd0, occupied};
        end
    end

    // host reads take a cycle in which the queue writes nothing
    reg  host_issued;
    wire host_read = host_request & ~host_issued & ~occupied;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_issued <= 1'b0;
            host_done <= 1'b0;
        end else begin
            host_issued <= host_request & (host_issued | host_read);
            host_done <= host_read;
        end
    end

    assign ram_ce = occupied | host_read;
    assign ram_we = occupied;
    assign ram_address = occupied ? log_count[7:0] : host_address;
    assign ram_write_data = {12'd0, entry[head]};

endmodule
