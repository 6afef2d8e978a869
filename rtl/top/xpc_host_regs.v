module xpc_host_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         request_async,
    input  wire [14:0]  address_async,
    input  wire         write_async,
    input  wire [3:0]   write_data_async,
    output reg          acknowledge,
    output reg  [31:0]  read_data,
    output reg          read_error,
    output reg          snapshot,
    output reg          log_reset,
    output reg          bist_command,
    output reg          clear_command,
    input  wire         clear_busy,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire [4:0]   bist_failed,
    input  wire [8:0]   log_count,
    input  wire [31:0]  emulated_cycle,
    input  wire [31:0]  snap_cycles,
    input  wire [31:0]  snap_evals,
    input  wire [31:0]  snap_taken,
    input  wire [31:0]  snap_dropped,
    input  wire [31:0]  snap_overflow,
    output reg  [3:0]   ts_request,
    output wire [10:0]  ts_address,
    input  wire [3:0]   ts_done,
    input  wire [155:0] ts_data,
    output reg          log_request,
    output wire [7:0]   log_address,
    input  wire         log_done,
    input  wire [51:0]  log_data
);

    localparam IDLE = 2'd0;
    localparam DECODE = 2'd1;
    localparam WAIT = 2'd2;
    localparam ANSWER = 2'd3;

    wire request;

    xpc_sync u_request_sync (
        .clk(clk),
        .async_in(request_async),
        .sync_out(request)
    );

    reg [1:0]  state;
    reg [14:0] address;
    reg        write;
    reg [3:0]  write_data;
    reg [6:0]  ts_latch;
    reg [19:0] log_latch;

    // word address fields
    wire        is_ts = address[14];
    wire        is_log = address[14:9] == 6'b000010;
    wire        is_register = address[14:4] == 11'd0;
    wire        is_high = address[0];
    wire        is_control = is_register & (address[3:0] == 4'd2);
    wire [5:0]  slot_lane = address[13:8];
    wire [1:0]  slot_bank = {slot_lane[5], slot_lane[1]};
    wire        sram_busy = clear_busy | bist_busy;

    assign ts_address = {slot_lane[0], slot_lane[4:2], address[7:1]};
    assign log_address = address[8:1];

    reg [31:0] register_value;

    always @(*) begin
        case (address[3:0])
            4'd1: register_value = {22'd0, log_count == 9'd256, bist_failed, |bist_failed, bist_done, bist_busy, clear_busy};
            4'd3: register_value = {23'd0, log_count};
            4'd4: register_value = emulated_cycle;
            4'd8: register_value = snap_cycles;
            4'd9: register_value = snap_evals;
            4'd10: register_value = snap_taken;
            4'd11: register_value = snap_dropped;
            4'd12: register_value = snap_overflow;
            default: register_value = 32'd0;
        endcase
    end

    wire [38:0] ts_word = ts_data[39 * slot_bank +: 39];
    wire        read_done = (|(ts_done & ts_request)) | (log_done & log_request);

    // the read data and error keep their value through a reset, because the
    // host side can still see the old acknowledge for two of its cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            ts_request <= 4'd0;
            log_request <= 1'b0;
            ts_latch <= 7'd0;
            log_latch <= 20'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    read_error <= 1'b0;
                    if (write) begin
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                    end else if ((is_ts || is_log) && !is_high && sram_busy) begin
                        read_error <= 1'b1;
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                    end else if (is_ts && !is_high) begin
                        ts_request[slot_bank] <= 1'b1;
                        state <= WAIT;
                    end else if (is_log && !is_high) begin
                        log_request <= 1'b1;
                        state <= WAIT;
                    end else begin
                        if (is_ts) begin
                            read_data <= {25'd0, ts_latch};
                        end else if (is_log) begin
                            read_data <= {12'd0, log_latch};
                        end else begin
                            read_data <= register_value;
                        end
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                    end
                end
                WAIT: begin
                    // a LO read keeps the rest of the word for the HI read, and
                    // a request abandoned by a host-side reset returns to idle
                    if (!request) begin
                        ts_request <= 4'd0;
                        log_request <= 1'b0;
                        state <= IDLE;
                    end else if (read_done) begin
                        if (log_request) begin
                            log_latch <= log_data[51:32];
                            read_data <= log_data[31:0];
                        end else begin
                            ts_latch <= ts_word[38:32];
                            read_data <= ts_word[31:0];
                        end
                        ts_request <= 4'd0;
                        log_request <= 1'b0;
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                    end
                end
                default: begin
                    if (!request) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // the transfer is captured once the synchronized request is seen
    always @(posedge clk) begin
        if (state == IDLE && request) begin
            address <= address_async;
            write <= write_async;
            write_data <= write_data_async;
        end
    end

    // a set BIST bit makes the clear bit of the same write fall during BIST
    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot <= 1'b0;
            log_reset <= 1'b0;
            bist_command <= 1'b0;
            clear_command <= 1'b0;
        end else begin
            snapshot <= state == DECODE && write && is_control && write_data[3];
            log_reset <= state == DECODE && write && is_control && write_data[2];
            bist_command <= state == DECODE && write && is_control && write_data[1];
            clear_command <= state == DECODE && write && is_control && write_data[0] && !write_data[1];
        end
    end

endmodule
