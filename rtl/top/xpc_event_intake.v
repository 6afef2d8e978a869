module xpc_event_intake #(
    parameter [1:0] BANK = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   beat_first,
    input  wire [11:0]  beat_data,
    input  wire         phase,
    input  wire         clear_active,
    input  wire         clear_write,
    input  wire         bist_active,
    input  wire         bist_start,
    input  wire [10:0]  clear_address,
    input  wire         bundle_cycle_start,
    input  wire         host_request_set,
    input  wire         host_abandon,
    input  wire [10:0]  host_address,
    output reg          host_done,
    output wire         ram_ce,
    output wire         ram_we,
    output wire [10:0]  ram_address,
    output wire [38:0]  ram_write_data,
    output wire         ram_write_candidate,
    output wire [10:0]  ram_write_address,
    input  wire         slot_valid,
    output reg          taken,
    output reg  [3:0]   dropped,
    output reg          log_valid,
    output reg  [51:0]  log_record
);

    wire [1:0]  arrived;
    wire [20:0] arrival0;
    wire [20:0] arrival1;

    xpc_beat_receiver u_receiver0 (
        .clk(clk),
        .rst_n(rst_n),
        .first(beat_first[0]),
        .beat(beat_data[5:0]),
        .complete(arrived[0]),
        .event_word(arrival0)
    );

    xpc_beat_receiver u_receiver1 (
        .clk(clk),
        .rst_n(rst_n),
        .first(beat_first[1]),
        .beat(beat_data[11:6]),
        .complete(arrived[1]),
        .event_word(arrival1)
    );

    // holding registers and round robin
    reg  [1:0]  full;
    reg  [20:0] holding0;
    reg  [20:0] holding1;
    reg         last_odd;
    reg         pick_odd;

    wire        busy = clear_active | bist_active;
    wire        take = ~phase & ~busy & (full[0] | full[1]);
    wire [1:0]  take_tile = {take & pick_odd, take & ~pick_odd};
    wire [20:0] picked = pick_odd ? holding1 : holding0;
    wire [1:0]  load = arrived & ~{2{busy}} & (~full | take_tile);

    // The choice between the two holding registers is a register of its own,
    // loaded with the next values of the flags it follows from, because it
    // steers the wide stage.
    wire [1:0]  full_next = busy ? 2'b00 : arrived | (full & ~take_tile);
    wire        last_odd_next = take ? pick_odd : last_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
            last_odd <= 1'b1;
            pick_odd <= 1'b0;
        end else begin
            full <= full_next;
            last_odd <= last_odd_next;
            pick_odd <= full_next[1] & (~full_next[0] | ~last_odd_next);
        end
    end

    always @(posedge clk) begin
        if (load[0]) begin
            holding0 <= arrival0;
        end
        if (load[1]) begin
            holding1 <= arrival1;
        end
    end

    // drops by a clear or BIST flush, or on arrival
    wire [1:0] flushed = full & {2{busy}};
    wire [1:0] refused = arrived & ({2{busy}} | (full & ~take_tile));

    // The take and the four drop flags are registered here, beside the bank,
    // on their way to the counters.
    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
            dropped <= 4'b0000;
        end else begin
            taken <= take;
            dropped <= {refused, flushed};
        end
    end

    // Phase 0 reads the slot, phase 1 writes it. BIST is idle at a take, so
    // it is active in the next cycle only after a start in the take's cycle,
    // which abandons the frame.
    reg        staged;
    reg        offering;
    reg        stage_odd;
    reg [12:0] stage_event;
    reg [5:0]  stage_source;
    reg [29:0] stage_upper;
    reg [29:0] stage_previous;
    reg [29:0] stage_following;
    reg [1:0]  stage_below;
    reg [1:0]  stage_above;

    always @(posedge clk) begin
        if (!rst_n) begin
            staged <= 1'b0;
            offering <= 1'b0;
        end else begin
            staged <= take & ~bist_start;
            offering <= take & ~bist_start & picked[17];
        end
    end

    // Emulated cycle
    // Each intake counts the port's step-0 flag in a counter of its own
    // through a register, so that the flag alone crosses the die. The
    // counter lags the emulated cycle by one, and the emulated cycle is the
    // counter plus the registered flag.
    reg         cycle_stepped;
    reg  [29:0] lagging_previous;
    wire [31:0] lagging_cycle;

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle_stepped <= 1'b0;
            lagging_previous <= {30{1'b1}};
        end else begin
            cycle_stepped <= bundle_cycle_start;
            if (cycle_stepped && lagging_cycle[1:0] == 2'b11) begin
                lagging_previous <= lagging_cycle[31:2];
            end
        end
    end

    xpc_counter #(
        .WIDTH(32),
        .CHUNK(8)
    ) u_cycle (
        .clk(clk),
        .clear(~rst_n),
        .enable(cycle_stepped),
        .count(lagging_cycle)
    );

    // The increment of the upper bits runs by bytes, each with a carry from a
    // wide AND, so that no carry ripples through more than a byte.
    wire [29:0] lagging_upper = lagging_cycle[31:2];
    wire [29:0] lagging_following;
    wire        carry_byte1 = &lagging_upper[5:0];
    wire        carry_byte2 = carry_byte1 & (&lagging_upper[13:6]);
    wire        carry_byte3 = carry_byte2 & (&lagging_upper[21:14]);

    assign lagging_following[5:0] = lagging_upper[5:0] + 6'd1;
    assign lagging_following[13:6] = lagging_upper[13:6] + {7'd0, carry_byte1};
    assign lagging_following[21:14] = lagging_upper[21:14] + {7'd0, carry_byte2};
    assign lagging_following[29:22] = lagging_upper[29:22] + {7'd0, carry_byte3};

    // Cycle rebuild
    // The recorded cycle is the latest one up to the emulated cycle of the
    // phase-1 cycle that ends in the event's two bits. The counter lags that
    // cycle by the step flags of the take's cycle and of the phase-1 cycle,
    // so the upper bits of the record are the counter's, those less one or
    // those plus one. The stage holds all three, and two pairs of flags that
    // pick one for either value of the later step flag, worked out at the
    // take from the event's bits, the counter's low bits and the earlier
    // step flag.
    wire [1:0]  picked_bits = picked[19:18];
    wire [2:0]  total_still = {1'b0, lagging_cycle[1:0]} + {2'b00, cycle_stepped};
    wire [2:0]  total_stepped = total_still + 3'd1;
    wire [1:0]  below = {~total_stepped[2] & (picked_bits > total_stepped[1:0]), ~total_still[2] & (picked_bits > total_still[1:0])};
    wire [1:0]  above = {total_stepped[2] & (picked_bits <= total_stepped[1:0]), total_still[2] & (picked_bits <= total_still[1:0])};

    // The stage is loaded in every cycle and used only in the phase-1 cycle
    // after a take. The source lane is resolved here.
    always @(posedge clk) begin
        stage_odd <= pick_odd;
        stage_event <= {picked[19:18], picked[16], picked[9:0]};
        stage_source <= picked[20] ? {BANK[1], picked[2:0], BANK[0], pick_odd} : picked[15:10];
        stage_upper <= lagging_upper;
        stage_previous <= lagging_previous;
        stage_following <= lagging_following;
        stage_below <= below;
        stage_above <= above;
    end

    wire [2:0]  local_lane = stage_event[2:0];
    wire [6:0]  step = stage_event[9:3];
    wire        onset = stage_event[10];
    wire [1:0]  cycle_bits = stage_event[12:11];
    wire [5:0]  lane = {BANK[1], local_lane, BANK[0], stage_odd};

    wire        use_previous = cycle_stepped ? stage_below[1] : stage_below[0];
    wire        use_following = cycle_stepped ? stage_above[1] : stage_above[0];
    wire [29:0] upper = use_previous ? stage_previous : (use_following ? stage_following : stage_upper);
    wire [31:0] cycle = {upper, cycle_bits};

    // a slot that is already valid keeps its first record
    wire        event_candidate = staged & onset;
    wire        event_write = event_candidate & ~slot_valid;

    // The log offer is registered here and once more at the log queue,
    // which acts two cycles later, together with its reset, so that the
    // order of both stays.
    always @(posedge clk) begin
        if (!rst_n) begin
            log_valid <= 1'b0;
        end else begin
            log_valid <= offering;
        end
    end

    // the record is held between offers, for the queue reads it twice
    always @(posedge clk) begin
        if (offering) begin
            log_record <= {onset, stage_source, step, lane, cycle};
        end
    end

    // Host reads take a phase-1 cycle that the event path leaves free. The
    // request is a copy of the host side's, kept here from its set and
    // abandon and from the read done of this bank.
    reg  host_request;
    reg  host_issued;
    wire host_waiting = host_request & ~host_issued & phase & ~busy;
    wire host_read = host_waiting & ~event_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_request <= 1'b0;
            host_issued <= 1'b0;
            host_done <= 1'b0;
        end else begin
            host_request <= host_request_set | (host_request & ~host_abandon & ~host_done);
            host_issued <= host_request & (host_issued | host_read);
            host_done <= host_read;
        end
    end

    // bank port
    // The wrapper makes the event write from the candidate and the slot's
    // valid bit, read from its macro in the same cycle. The clear writes only
    // once the synchronizer releases the reset, and its first write, to
    // address 0, falls in the cycle in which this intake is still held.
    wire [10:0] take_address = {pick_odd, picked[2:0], picked[9:3]};

    // the wrapper enables the port for BIST itself, so only the clear counts here
    wire take_early = ~phase & ~clear_active & (full[0] | full[1]);
    wire host_early = host_request & ~host_issued & phase & ~clear_active;

    assign ram_ce = clear_write | take_early | host_early;
    assign ram_we = clear_write;
    assign ram_address = !rst_n ? 11'd0 : (clear_active ? clear_address : (phase ? host_address : take_address));
    assign ram_write_data = clear_active ? 39'd0 : {1'b1, stage_source, cycle};
    assign ram_write_candidate = event_candidate;
    assign ram_write_address = {stage_odd, local_lane, step};

endmodule
