module xpc_ts_clear (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear_command,
    input  wire        bist_start,
    input  wire        bist_end,
    input  wire        bist_busy,
    output reg         phase,
    output reg         clear_active,
    output wire [10:0] clear_address,
    output wire        clear_busy,
    output reg         rearm
);

    reg pending;
    reg last;
    reg rearm_early;

    // a clear always begins in a phase-0 cycle, after the frame in progress
    wire accept = (clear_command & ~clear_active & ~bist_busy) | bist_end;
    wire start = phase & ~bist_start & (pending | accept);

    // frame phase
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // every core reset leaves a clear running from address 0
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            pending <= 1'b0;
            last <= 1'b0;
        end else begin
            last <= clear_active & ~bist_start & (clear_address == 11'd2046);
            if (bist_start || start) begin
                pending <= 1'b0;
            end else if (accept) begin
                pending <= 1'b1;
            end
            if (bist_start) begin
                clear_active <= 1'b0;
            end else if (start) begin
                clear_active <= 1'b1;
            end else if (last) begin
                clear_active <= 1'b0;
            end
        end
    end

    // a full clear wraps back to 0, so only a clear stopped by BIST needs the reload
    xpc_counter #(
        .WIDTH(11),
        .CHUNK(6)
    ) u_address (
        .clk(clk),
        .clear(~rst_n | bist_start),
        .enable(clear_active),
        .count(clear_address)
    );

    // the rearm reaches the tiles in the second cycle after the last write
    always @(posedge clk) begin
        if (!rst_n) begin
            rearm_early <= 1'b0;
            rearm <= 1'b0;
        end else begin
            rearm_early <= last & ~bist_start;
            rearm <= rearm_early;
        end
    end

    assign clear_busy = clear_active | pending;

endmodule
