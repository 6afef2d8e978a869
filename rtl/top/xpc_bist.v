module xpc_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        command,
    input  wire [4:0]  mismatch,
    output reg         active,
    output wire        write_enable,
    output wire [10:0] address,
    output wire        write_data,
    output wire        log_select,
    output reg         compare,
    output reg         compare_log,
    output reg         expect_one,
    output wire        start,
    output wire        last_op,
    output wire        busy,
    output reg         done,
    output reg  [4:0]  failed
);

    // March C-, per "Why DFT, and how it fits into the flow", section "March
    // algorithms": up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
    reg  [2:0]  element;
    wire [10:0] count;
    reg         second_op;
    reg         finishing;

    wire accept = command & ~busy;
    wire paired = (element != 3'd0) & (element != 3'd5);
    wire reading = (element != 3'd0) & ~(paired & second_op);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire advance = ~paired | second_op;
    wire at_end = count == 11'd2047;
    wire element_done = advance & at_end;

    // one up-counter serves both orders and wraps to 0 at the end of each element
    assign address = count ^ {11{descending}};

    xpc_counter #(
        .WIDTH(11),
        .CHUNK(6)
    ) u_count (
        .clk(clk),
        .clear(~rst_n | start),
        .enable(active & advance),
        .count(count)
    );

    // BIST begins in the cycle after the command and drops the frame in progress
    assign start = accept;
    assign last_op = active & (element == 3'd5) & at_end;
    assign busy = active | finishing;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            element <= 3'd0;
            second_op <= 1'b0;
        end else begin
            if (active) begin
                if (paired) begin
                    second_op <= ~second_op;
                end
                if (element_done) begin
                    element <= element + 3'd1;
                end
                if (last_op) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // read data is compared in the cycle after the read
    always @(posedge clk) begin
        if (!rst_n) begin
            compare <= 1'b0;
            compare_log <= 1'b0;
            expect_one <= 1'b0;
            finishing <= 1'b0;
        end else begin
            compare <= active & reading;
            compare_log <= active & reading & (address[10:8] == 3'd0);
            expect_one <= (element == 3'd2) | (element == 3'd4);
            finishing <= last_op;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            failed <= 5'd0;
        end else if (accept) begin
            done <= 1'b0;
            failed <= 5'd0;
        end else begin
            failed <= failed | mismatch;
            if (finishing) begin
                done <= 1'b1;
            end
        end
    end

    // the log joins at addresses 0 to 255 only
    assign write_enable = ~reading;
    assign write_data = (element == 3'd1) | (element == 3'd3);
    assign log_select = address[10:8] == 3'd0;

endmodule
