module xpc_sram_log (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  address,
    input  wire [51:0] write_data,
    output wire [63:0] read_data,
    input  wire        bist_active,
    input  wire        bist_start,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_compare,
    input  wire        bist_expect,
    output reg         bist_failed
);

    // BIST inputs
    // The log stands far from the BIST controller and from the log queue.
    // Its BIST inputs pass through a register here, and its port is
    // registered once more after the multiplexer, so BIST operations reach
    // the log two cycles and queue operations one cycle after they are made.
    // The BIST reads of the log are compared later than the banks', and
    // because the log takes part only in the first 256 addresses this never
    // moves the end of a run.
    reg        late_active;
    reg        late_ce;
    reg        late_we;
    reg [7:0]  late_address;
    reg        late_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            late_active <= 1'b0;
        end else begin
            late_active <= bist_active;
        end
    end

    always @(posedge clk) begin
        late_ce <= bist_ce;
        late_we <= bist_we;
        late_address <= bist_address;
        late_data <= bist_data;
    end

    // BIST multiplexer, registered
    reg        port_ce;
    reg        port_we;
    reg [7:0]  port_address;
    reg [52:0] port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_ce <= 1'b0;
            port_we <= 1'b0;
        end else begin
            port_ce <= late_active ? late_ce : ce;
            port_we <= late_active ? late_we : we;
        end
    end

    always @(posedge clk) begin
        port_address <= late_active ? late_address : address;
        port_data <= late_active ? {53{late_data}} : {1'b0, write_data};
    end

    // the macro is idle in test mode
    wire [63:0] ram_out;
    wire        ram_ce = ~test_mode & port_ce;
    wire [63:0] ram_data = {{11{port_data[52]}}, port_data};

    fakeram_256x64 u_ram (
        .rd_out(ram_out),
        .addr_in(port_address),
        .we_in(port_we),
        .wd_in(ram_data),
        .clk(clk),
        .ce_in(ram_ce)
    );

    // scan capture must never see an unknown from the macro
    assign read_data = test_mode ? 64'd0 : ram_out;

    // The fail bit stays beside the macro, and a new BIST run clears it. The
    // two reductions of the read data are registered first. The compare
    // controls wait three cycles, two for the port and one for the
    // reductions.
    reg       any_one;
    reg       all_ones;
    reg [2:0] compare_delay;
    reg [2:0] expect_delay;
    reg       start_late;
    reg       mismatch;

    always @(posedge clk) begin
        any_one <= |read_data;
        all_ones <= &read_data;
        expect_delay <= {expect_delay[1:0], bist_expect};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_delay <= 3'b000;
            start_late <= 1'b0;
            mismatch <= 1'b0;
        end else begin
            compare_delay <= {compare_delay[1:0], bist_compare};
            start_late <= bist_start;
            mismatch <= compare_delay[2] & (expect_delay[2] ? ~all_ones : any_one);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_failed <= 1'b0;
        end else if (start_late) begin
            bist_failed <= 1'b0;
        end else if (mismatch) begin
            bist_failed <= 1'b1;
        end
    end

endmodule
