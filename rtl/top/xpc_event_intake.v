module xpc_event_intake #(
    parameter [1:0] BANK = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   beat_first,
    input  wire [11:0]  beat_data,
    input  wire         phase,
    input  wire         clear_active,
    input  wire         bist_active,
    input  wire [10:0]  clear_address,
    input  wire [127:0] recent_cycles,
    input  wire         host_request,
    input  wire [10:0]  host_address,
    output reg          host_done,
    output wire         ram_ce,
    output wire         ram_we,
    output wire [10:0]  ram_address,
    output wire [38:0]  ram_write_data,
    input  wire         slot_valid,
    output wire         taken,
    output wire [2:0]   dropped,
    output wire         log_valid,
    output wire [51:0]  log_record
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

    wire        busy = clear_active | bist_active;
    wire        take = ~phase & ~busy & (full[0] | full[1]);
    wire        pick_odd = full[1] & (~full[0] | ~last_odd);
    wire [1:0]  take_tile = {take & pick_odd, take & ~pick_odd};
    wire [20:0] picked = pick_odd ? holding1 : holding0;
    wire [1:0]  load = arrived & ~{2{busy}} & (~full | take_tile);

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
            last_odd <= 1'b1;
        end else begin
            full <= busy ? 2'b00 : arrived | (full & ~take_tile);
            if (take) begin
                last_odd <= pick_odd;
            end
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

    assign dropped = {2'b00, flushed[0]} + {2'b00, flushed[1]} + {2'b00, refused[0]} + {2'b00, refused[1]};
    assign taken = take;

    // phase 0 reads the slot, phase 1 writes it
    reg        staged;
    reg        offering;
    reg        stage_odd;
    reg [19:0] stage_event;

    // the log offer has its own flop, because it starts the log queue's loop
    always @(posedge clk) begin
        if (!rst_n) begin
            staged <= 1'b0;
            offering <= 1'b0;
        end else begin
            staged <= take;
            offering <= take & picked[17];
        end
    end

    always @(posedge clk) begin
        if (take) begin
            stage_odd <= pick_odd;
            stage_event <= {picked[20:18], picked[16:0]};
        end
    end

    wire [2:0]  local_lane = stage_event[2:0];
    wire [6:0]  step = stage_event[9:3];
    wire [5:0]  broadcast_source = stage_event[15:10];
    wire        onset = stage_event[16];
    wire [1:0]  cycle_bits = stage_event[18:17];
    wire        own_source = stage_event[19];
    wire [5:0]  lane = {BANK[1], local_lane, BANK[0], stage_odd};
    wire [5:0]  source = own_source ? lane : broadcast_source;

    // cycle rebuild
    wire [1:0]  cycle_lag = recent_cycles[1:0] - cycle_bits;
    wire [31:0] cycle = recent_cycles[32 * cycle_lag +: 32];

    // a slot that is already valid keeps its first record
    wire        event_write = staged & onset & ~slot_valid & ~bist_active;

    assign log_valid = offering & ~bist_active;
    assign log_record = {onset, source, step, lane, cycle};

    // host reads take a phase-1 cycle that the event path leaves free
    reg  host_issued;
    wire host_read = host_request & ~host_issued & phase & ~busy & ~event_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_issued <= 1'b0;
            host_done <= 1'b0;
        end else begin
            host_issued <= host_request & (host_issued | host_read);
            host_done <= host_read;
        end
    end

    // bank port
    wire [10:0] take_address = {pick_odd, picked[2:0], picked[9:3]};
    wire [10:0] stage_address = {stage_odd, local_lane, step};
    wire [10:0] frame_address = phase ? (event_write ? stage_address : host_address) : take_address;

    // the bank stays idle while the reset is held
    wire        clear_write = clear_active & rst_n;

    assign ram_ce = clear_write | take | event_write | host_read;
    assign ram_we = clear_write | event_write;
    assign ram_address = clear_active ? clear_address : frame_address;
    assign ram_write_data = clear_active ? 39'd0 : {1'b1, source, cycle};

endmodule
