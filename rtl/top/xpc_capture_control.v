module xpc_capture_control (
    input  wire core_clk,
    input  wire test_mode,
    input  wire scan_en,
    output wire core_enable
);

    wire capture_request;
    wire capture_seen;
    reg  pulse_delay1;
    reg  pulse_delay2;

    // these four flops run on the free core clock and are the only flops left
    // out of the scan chains, because they make the capture pulses
    assign capture_request = test_mode & ~scan_en;

    xpc_sync u_sync (
        .clk(core_clk),
        .async_in(capture_request),
        .sync_out(capture_seen)
    );

    always @(posedge core_clk) begin
        pulse_delay1 <= capture_seen;
        pulse_delay2 <= pulse_delay1;
    end

    // launch and capture pulse
    assign core_enable = ~test_mode | (capture_seen & ~pulse_delay2);

endmodule
