module xpc_log_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         log_reset,
    input  wire [3:0]   offer_valid,
    input  wire [207:0] offer_record,
    input  wire         host_request,
    input  wire [7:0]   host_address,
    output wire         host_done,
    output reg  [51:0]  host_data,
    output reg  [8:0]   log_count,
    output reg  [2:0]   overflow,
    output reg          ram_ce,
    output reg          ram_we,
    output reg  [7:0]   ram_address,
    output reg  [51:0]  ram_write_data,
    input  wire [51:0]  ram_read_data
);

    reg [51:0] entry [0:7];
    reg [7:0]  head;
    reg [2:0]  tail;
    reg [3:0]  fill;
    reg        occupied;
    reg [8:0]  log_room;
    reg [3:0]  slots;

    // The offers pass one more register at the queue's input, which lets the
    // queue stand anywhere between the banks and the log. Offers come in
    // every other cycle at most and the banks hold each record until their
    // next offer, so a record stays here for two cycles.
    reg [3:0]   offer_valid_late;
    reg [207:0] offer_record_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            offer_valid_late <= 4'b0000;
        end else begin
            offer_valid_late <= offer_valid;
        end
    end

    always @(posedge clk) begin
        offer_record_late <= offer_record;
    end

    // slots[k] is set when a (k + 1)th event fits in this cycle, both in the
    // queue (the entry written to the log in this cycle is not yet free) and
    // in the log behind the queued records
    wire [1:0] rank1 = {1'b0, offer_valid_late[0]};
    wire [1:0] rank2 = rank1 + {1'b0, offer_valid_late[1]};
    wire [1:0] rank3 = rank2 + {1'b0, offer_valid_late[2]};
    wire [7:0] ranks = {rank3, rank2, rank1, 2'd0};

    // the accepted events are the first ones in bank order, up to the room,
    // and offered[k] and accepted[k] are set for at least k + 1 events
    wire [3:0] valid = offer_valid_late;
    wire [3:0] offered;
    wire [3:0] accepted = offered & slots;
    wire [4:0] accepted_one_hot = {accepted[3], accepted[2] & ~accepted[3], accepted[1] & ~accepted[2], accepted[0] & ~accepted[1], ~accepted[0]};
    wire [3:0] refused = offered & ~slots;

    assign offered[0] = valid[0] | valid[1] | valid[2] | valid[3];
    assign offered[1] = (valid[0] & valid[1]) | (valid[0] & valid[2]) | (valid[0] & valid[3]) | (valid[1] & valid[2]) | (valid[1] & valid[3]) | (valid[2] & valid[3]);
    assign offered[2] = (valid[0] & valid[1] & valid[2]) | (valid[0] & valid[1] & valid[3]) | (valid[0] & valid[2] & valid[3]) | (valid[1] & valid[2] & valid[3]);
    assign offered[3] = valid[0] & valid[1] & valid[2] & valid[3];

    // The offers reach the queue two cycles after the banks make them, so the
    // log reset is delayed by two cycles too. A log reset discards the events
    // accepted in its cycle, while the refused ones still count as overflow.
    reg [1:0] log_reset_delay;
    wire      log_reset_late = log_reset_delay[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            log_reset_delay <= 2'b00;
            overflow <= 3'd0;
        end else begin
            log_reset_delay <= {log_reset_delay[0], log_reset};
            overflow <= {2'd0, refused[0]} + {2'd0, refused[1]} + {2'd0, refused[2]} + {2'd0, refused[3]};
        end
    end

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

    // Up to four entries in and one out, where entry s takes the accepted
    // event whose rank equals its distance from the tail. The choice is made
    // with the queue's state and registered, and the record is loaded one
    // cycle later from the input register that still holds it. The log port
    // reads the entries one cycle late too.
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slots_in
            wire [2:0]  distance = slot[2:0] - tail;
            wire        load = ~distance[2] & accepted[distance[1:0]];
            reg  [3:0]  pick;
            reg         load_late;
            reg  [3:0]  pick_late;
            reg  [51:0] record;
            integer     source;
            integer     choice;

            always @(*) begin
                for (source = 0; source < 4; source = source + 1) begin
                    pick[source] = offer_valid_late[source] && ranks[2 * source +: 2] == distance[1:0];
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    load_late <= 1'b0;
                end else begin
                    load_late <= load;
                end
            end

            always @(posedge clk) begin
                pick_late <= pick;
            end

            always @(*) begin
                record = 52'd0;
                for (choice = 0; choice < 4; choice = choice + 1) begin
                    if (pick_late[choice]) begin
                        record = record | offer_record_late[52 * choice +: 52];
                    end
                end
            end

            always @(posedge clk) begin
                if (load_late) begin
                    entry[slot] <= record;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || log_reset_late) begin
            head <= 8'b00000001;
            tail <= 3'd0;
            fill <= 4'd0;
            occupied <= 1'b0;
            log_room <= 9'd256;
            slots <= 4'b1111;
            log_count <= 9'd0;
        end else begin
            if (occupied) begin
                head <= {head[6:0], head[7]};
            end
            tail <= tail_next;
            fill <= fill_next;
            occupied <= fill_next != 4'd0;
            log_room <= room_next;
            slots <= slots_next;
            log_count <= log_count + {8'd0, occupied};
        end
    end

    // host reads take a cycle in which the queue writes nothing
    reg        host_issued;
    reg  [4:0] host_reading;
    wire       host_read = host_request & ~host_issued & ~occupied;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_issued <= 1'b0;
            host_reading <= 5'b00000;
        end else begin
            host_issued <= host_request & (host_issued | host_read);
            host_reading <= {host_reading[3:0], host_read};
        end
    end

    // log port
    // The port is registered twice here, the record to write joining it at
    // the second register from the one-hot head of the first, and once more
    // in the log's wrapper, since the log stands far from the banks. The read
    // data is registered on the way back. A host read ends five cycles after
    // it is issued, and the order of writes and reads stays the same.
    reg        early_ce;
    reg        early_we;
    reg [7:0]  early_address;
    reg [7:0]  early_head;
    reg [51:0] head_record;
    integer    position;

    always @(posedge clk) begin
        if (!rst_n) begin
            early_ce <= 1'b0;
            early_we <= 1'b0;
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            early_ce <= occupied | host_read;
            early_we <= occupied;
            ram_ce <= early_ce;
            ram_we <= early_we;
        end
    end

    always @(*) begin
        head_record = 52'd0;
        for (position = 0; position < 8; position = position + 1) begin
            if (early_head[position]) begin
                head_record = head_record | entry[position];
            end
        end
    end

    always @(posedge clk) begin
        early_address <= occupied ? log_count[7:0] : host_address;
        early_head <= head;
        ram_address <= early_address;
        ram_write_data <= head_record;
        host_data <= ram_read_data;
    end

    assign host_done = host_reading[4] & host_issued;

endmodule
