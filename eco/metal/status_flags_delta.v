module status_flags_delta (
    input  wire        clk,
    input  wire        event_reset,
    input  wire [7:0]  dropped_last_n,
    input  wire [2:0]  overflow_last_n,
    input  wire        clear_event_next,
    input  wire        host_reset,
    input  wire [1:0]  state_n,
    input  wire        write_n,
    input  wire        is_ts_next,
    input  wire        is_log_n,
    input  wire        status_select_n,
    input  wire [1:0]  read_next,
    output wire [1:0]  read_load
);

    reg dropped_seen;
    reg overflow_seen;
    reg clear_event;
    reg is_ts;

    // The base routes the outputs of the counts' restart and of the
    // timestamp region flag above M4, so the change keeps copies of both
    // registers, each loaded with the register's own next value.
    always @(posedge clk) begin
        clear_event <= clear_event_next;
        is_ts <= is_ts_next;
    end

    // sticky flags, set with the counts and cleared where they restart
    always @(posedge clk) begin
        if (event_reset) begin
            dropped_seen <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            dropped_seen <= (dropped_seen & ~clear_event) | ~(&dropped_last_n);
            overflow_seen <= (overflow_seen & ~clear_event) | ~(&overflow_last_n);
        end
    end

    // a STATUS read in the decode state, as the read data register loads it
    wire status_read = ~host_reset & ~state_n[0] & state_n[1] & write_n & ~is_ts & is_log_n & ~status_select_n;

    assign read_load = read_next | ({2{status_read}} & {overflow_seen, dropped_seen});

endmodule
