module xpc_host_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         request_async,
    input  wire [14:0]  address_async,
    input  wire         ts_region_async,
    input  wire         log_region_async,
    input  wire [7:0]   register_select_async,
    input  wire         write_async,
    input  wire [3:0]   write_data_async,
    output reg          acknowledge,
    output reg  [31:0]  read_data,
    output reg          read_error,
    output reg          snapshot,
    output reg          log_reset,
    output reg          bist_start,
    output reg          clear_command,
    input  wire         clear_busy,
    input  wire         clear_staying,
    input  wire         clear_open,
    input  wire         bist_active,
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
    output wire [3:0]   ts_request_set,
    output wire         request_abandon,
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
    reg [3:0]  ts_request;
    reg [14:0] address;
    reg        is_ts;
    reg        is_log;
    reg [7:0]  register_select;
    reg        sram_busy;
    reg        write;
    reg [3:0]  write_data;
    reg [6:0]  ts_latch;
    reg [19:0] log_latch;
    reg [19:0] latch_word;
    reg        commit_ts;
    reg        commit_log;

    // word address fields
    wire        is_register = address[14:4] == 11'd0;
    wire        is_high = address[0];
    wire        is_control = is_register & (address[3:0] == 4'd2);
    wire [5:0]  slot_lane = address[13:8];
    wire [1:0]  slot_bank = {slot_lane[5], slot_lane[1]};

    assign ts_address = {slot_lane[0], slot_lane[4:2], address[7:1]};
    assign log_address = address[8:1];

    // registers, chosen by a select decoded on the host side
    wire [31:0] status = {22'd0, log_count == 9'd256, bist_failed, |bist_failed, bist_done, bist_busy, clear_busy};
    wire [31:0] register_value = ({32{register_select[0]}} & status)
        | ({32{register_select[1]}} & {23'd0, log_count})
        | ({32{register_select[2]}} & emulated_cycle)
        | ({32{register_select[3]}} & snap_cycles)
        | ({32{register_select[4]}} & snap_evals)
        | ({32{register_select[5]}} & snap_taken)
        | ({32{register_select[6]}} & snap_dropped)
        | ({32{register_select[7]}} & snap_overflow);

    // The clear or BIST busy flag for the SRAM reads is a register loaded
    // with the same next value as theirs, worked out here from the commands
    // and from two flags of the clear.
    always @(posedge clk) begin
        sram_busy <= !rst_n | bist_start | bist_active | clear_staying | (clear_command & clear_open);
    end

    wire [38:0] ts_word = ts_data[39 * slot_bank +: 39];

    // The intakes keep copies of the request for their bank, so they get its
    // set and its abandon.
    wire        ts_read = state == DECODE && !write && is_ts && !is_high && !sram_busy;

    assign ts_request_set = {4{ts_read}} & (4'b0001 << slot_bank);
    assign request_abandon = state == WAIT && !request;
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
            commit_ts <= 1'b0;
            commit_log <= 1'b0;
        end else begin
            commit_ts <= 1'b0;
            commit_log <= 1'b0;
            if (commit_ts) begin
                ts_latch <= latch_word[6:0];
            end
            if (commit_log) begin
                log_latch <= latch_word;
            end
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
                        acknowledge <= 1'b1;
                        state <= ANSWER;
                    end
                end
                WAIT: begin
                    // A LO read commits the rest of the word to its latch for
                    // the HI read in the next cycle, and a request abandoned
                    // by a host-side reset returns to idle.
                    if (!request) begin
                        ts_request <= 4'd0;
                        log_request <= 1'b0;
                        state <= IDLE;
                    end else if (read_done) begin
                        commit_ts <= ~log_request;
                        commit_log <= log_request;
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

    // Read data
    // The read data and the rest of the word follow their source in every
    // waiting cycle, so that the read done, which comes from the far end of
    // the banks, only steers the state. A decode loads the value of a HI read
    // or a register read, and every load is chosen by registers alone.
    wire load_decode = state == DECODE && !write && (is_high || !(is_ts || is_log));
    wire load_wait = state == WAIT;

    always @(posedge clk) begin
        if (rst_n && load_decode) begin
            if (is_ts) begin
                read_data <= {25'd0, ts_latch};
            end else if (is_log) begin
                read_data <= {12'd0, log_latch};
            end else begin
                read_data <= register_value;
            end
        end
        if (rst_n && load_wait) begin
            read_data <= log_request ? log_data[31:0] : ts_word[31:0];
            latch_word <= log_request ? log_data[51:32] : {13'd0, ts_word[38:32]};
        end
    end

    // the transfer is captured once the synchronized request is seen
    always @(posedge clk) begin
        if (state == IDLE && request) begin
            address <= address_async;
            is_ts <= ts_region_async;
            is_log <= log_region_async;
            register_select <= register_select_async;
            write <= write_async;
            write_data <= write_data_async;
        end
    end

    // A set BIST bit makes the clear bit of the same write fall during BIST.
    // BIST is busy in the command's cycle exactly when it is active in the
    // decode cycle, so the BIST start is taken here as a register.
    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot <= 1'b0;
            log_reset <= 1'b0;
            bist_start <= 1'b0;
            clear_command <= 1'b0;
        end else begin
            snapshot <= state == DECODE && write && is_control && write_data[3];
            log_reset <= state == DECODE && write && is_control && write_data[2];
            bist_start <= state == DECODE && write && is_control && write_data[1] && !bist_active;
            clear_command <= state == DECODE && write && is_control && write_data[0] && !write_data[1];
        end
    end

endmodule
