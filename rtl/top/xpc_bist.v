module xpc_bist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output reg         active,
    output reg  [3:0]  bank_active,
    output reg  [3:0]  intake_active,
    output wire        write_enable,
    output wire [10:0] address,
    output wire        write_data,
    output reg  [3:0]  bank_write_data,
    output wire        log_select,
    output reg         compare_log,
    output reg         expect_one,
    output reg  [3:0]  bank_compare,
    output reg  [3:0]  bank_expect,
    output wire        last_op_next,
    output wire        busy,
    output wire        busy_next,
    output reg         done
);

    // March C-, per "Why DFT, and how it fits into the flow", section "March
    // algorithms": up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
    reg  [2:0]  element;
    wire [10:0] count;
    reg         second_op;
    reg         descending;
    reg         at_end;
    reg         finishing;

    wire paired = (element != 3'd0) & (element != 3'd5);
    wire reading = (element != 3'd0) & ~(paired & second_op);
    wire advance = ~paired | second_op;
    wire element_done = advance & at_end;
    wire last_op = active & (element == 3'd5) & at_end;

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

    // The last address of an element is flagged one step ahead, and the
    // direction and write data of the next element are set with it. All three
    // are clear whenever BIST is idle, so a start leaves them alone.
    always @(posedge clk) begin
        if (!rst_n) begin
            at_end <= 1'b0;
            descending <= 1'b0;
            bank_write_data <= 4'b0000;
        end else if (active) begin
            if (advance) begin
                at_end <= count == 11'd2046;
            end
            if (element_done) begin
                descending <= (element == 3'd2) | (element == 3'd3);
                bank_write_data <= {4{(element == 3'd0) | (element == 3'd2)}};
            end
        end
    end

    // BIST begins in the cycle after the start and drops the frame in progress
    assign busy = active | finishing;

    // The busy flag and the last operation as they will be in the next
    // cycle. A start never meets a running BIST, the last operation is an
    // active cycle, and the last element reads at every step.
    assign busy_next = rst_n & (start | active);
    assign last_op_next = rst_n & active & (element == 3'd5) & (count == 11'd2046);

    // Each bank and each intake get copies of the active flag, loaded exactly
    // as the original, so that the bank ports are driven from registers.
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            bank_active <= 4'b0000;
            intake_active <= 4'b0000;
            element <= 3'd0;
            second_op <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            bank_active <= 4'b1111;
            intake_active <= 4'b1111;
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
                    bank_active <= 4'b0000;
                    intake_active <= 4'b0000;
                end
            end
        end
    end

    // Read data is compared in the cycle after the read. Each bank gets
    // copies of the compare flag and of the expected value.
    always @(posedge clk) begin
        if (!rst_n) begin
            compare_log <= 1'b0;
            expect_one <= 1'b0;
            bank_compare <= 4'b0000;
            bank_expect <= 4'b0000;
            finishing <= 1'b0;
        end else begin
            bank_compare <= {4{active & reading}};
            bank_expect <= {4{(element == 3'd2) | (element == 3'd4)}};
            compare_log <= active & reading & (address[10:8] == 3'd0);
            expect_one <= (element == 3'd2) | (element == 3'd4);
            finishing <= last_op;
        end
    end

    // the fail bits stand in the SRAM wrappers
    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else if (start) begin
            done <= 1'b0;
        end else if (finishing) begin
            done <= 1'b1;
        end
    end

    // the log joins at addresses 0 to 255 only
    assign write_enable = ~reading;
    assign write_data = (element == 3'd1) | (element == 3'd3);
    assign log_select = address[10:8] == 3'd0;

endmodule
