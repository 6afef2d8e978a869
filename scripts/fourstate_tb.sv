`timescale 1ns / 1ps

module fourstate_tb;

    localparam real CORE_PERIOD = 0.888889;
    localparam real FABRIC_PERIOD = 2.5;
    localparam real RESET_LENGTH = 20.0;
    localparam real TIME_LIMIT = 20000.0;
    localparam int  CLEAR_POLLS = 400;
    localparam int  BANK_LANES [4] = '{0, 2, 32, 35};

    logic          core_clk = 1'b0;
    logic          fabric_clk = 1'b0;
    logic          core_rst_n = 1'b0;
    logic          fabric_rst_n = 1'b0;
    logic          instr_valid = 1'b0;
    logic [6:0]    instr_step = 7'd0;
    logic [3199:0] instr_data = '0;
    wire  [63:0]   xalarm;
    logic          ahb_hsel = 1'b0;
    logic [16:0]   ahb_haddr = '0;
    logic [1:0]    ahb_htrans = 2'd0;
    logic          ahb_hwrite = 1'b0;
    logic [2:0]    ahb_hsize = 3'd2;
    logic [31:0]   ahb_hwdata = '0;
    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire  [31:0]   ahb_hrdata;
    wire  [31:0]   scan_out;

    // the fabric clock starts off the core clock's grid
    initial begin
        #0.37;
        forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    xpc_top dut (
        .core_clk(core_clk),
        .fabric_clk(fabric_clk),
        .scan_clk0(1'b0),
        .scan_clk1(1'b0),
        .scan_clk2(1'b0),
        .scan_clk3(1'b0),
        .core_rst_n(core_rst_n),
        .fabric_rst_n(fabric_rst_n),
        .instr_valid(instr_valid),
        .instr_step(instr_step),
        .instr_data(instr_data),
        .xalarm(xalarm),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hreadyout),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(32'd0),
        .scan_out(scan_out)
    );

    bit  checking = 1'b0;
    int  core_cycles = 0;
    int  fabric_cycles = 0;
    int  reads = 0;
    int  id_reads = 0;
    int  register_reads = 0;
    int  slot_reads = 0;
    int  faults = 0;

    function automatic void fault(string what);
        faults++;
        if (faults <= 20)
            $display("%s at %0.3f ns", what, $realtime);
    endfunction

    // outputs, each sampled at its own clock
    always @(posedge core_clk) begin
        if (checking) begin
            core_cycles++;
            if ($isunknown(xalarm))
                fault($sformatf("xalarm unknown (%h)", xalarm));
        end
    end

    always @(posedge fabric_clk) begin
        if (checking) begin
            fabric_cycles++;
            if ($isunknown(ahb_hreadyout))
                fault("ahb_hreadyout unknown");
            if ($isunknown(ahb_hresp))
                fault("ahb_hresp unknown");
        end
    end

    // random bundles on every cycle, also during reset, with every select code
    // and few X sources
    always @(posedge core_clk) begin
        #0.05;
        instr_valid <= ($urandom % 8) != 0;
        if (instr_valid)
            instr_step <= instr_step + 7'd1;
        for (int word = 0; word < 100; word++)
            instr_data[32 * word +: 32] <= $urandom;
        for (int lane = 0; lane < 64; lane++)
            instr_data[50 * lane + 48] <= ($urandom % 16) == 0;
    end

    task automatic transfer(input bit write, input logic [16:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
        int waits;
        @(posedge fabric_clk);
        #0.1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_hwrite = write;
        ahb_haddr = address;
        waits = 0;
        do begin
            @(posedge fabric_clk);
            waits++;
        end while (ahb_hreadyout !== 1'b1 && waits < 100);
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hwdata = data;
        do begin
            @(posedge fabric_clk);
            waits++;
        end while (ahb_hreadyout !== 1'b1 && waits < 100);
        read_data = ahb_hrdata;
        error = ahb_hresp;
        if (waits >= 100)
            fault($sformatf("no answer to the transfer to %h", address));
        if (!write && error === 1'b0) begin
            reads++;
            if (address == 17'h00000)
                id_reads++;
            else if (address < 17'h01000)
                register_reads++;
            else if (address >= 17'h10000)
                slot_reads++;
            if ($isunknown(read_data))
                fault($sformatf("ahb_hrdata unknown (%h) from %h", read_data, address));
        end
    endtask

    task automatic read(input logic [16:0] address, output logic [31:0] read_data);
        logic error;
        transfer(1'b0, address, 32'd0, read_data, error);
    endtask

    task automatic write(input logic [16:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        logic        error;
        transfer(1'b1, address, data, ignored, error);
    endtask

    initial begin
        logic [31:0] data;
        int          polls;

        // both resets together, at their minimum length
        #(RESET_LENGTH);
        #0.13;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        checking = 1'b1;

        // registers of both domains, during the clear
        repeat (3) @(posedge fabric_clk);
        read(17'h00000, data);
        read(17'h00004, data);
        read(17'h0000C, data);
        read(17'h00010, data);
        write(17'h00008, 32'h8);
        for (logic [16:0] address = 17'h00020; address <= 17'h00030; address += 17'h4)
            read(address, data);

        // timestamp slots once the clear is done, one in each bank
        polls = 0;
        do begin
            read(17'h00004, data);
            polls++;
        end while (data[0] !== 1'b0 && polls < CLEAR_POLLS);
        if (polls >= CLEAR_POLLS)
            fault("clear not done");
        $display("clear done after %0d polls at %0.1f ns", polls, $realtime);
        for (int bank = 0; bank < 4; bank++) begin
            read(17'h10000 + 17'(8 * (128 * BANK_LANES[bank] + 37)), data);
            read(17'h10004 + 17'(8 * (128 * BANK_LANES[bank] + 37)), data);
        end

        // first log record, once there is one
        read(17'h0000C, data);
        $display("log count %0d", data);
        if (data !== 32'd0) begin
            read(17'h01000, data);
            read(17'h01004, data);
        end
        write(17'h00008, 32'h8);
        read(17'h00024, data);
        repeat (20) @(posedge core_clk);
        checking = 1'b0;

        // every kind of read must have been answered
        if (id_reads == 0 || register_reads == 0 || slot_reads == 0)
            fault($sformatf("OKAY reads of ID %0d, registers %0d, slots %0d", id_reads, register_reads, slot_reads));

        if (faults == 0) begin
            $display("fourstate: PASS, no control output unknown over %0d core and %0d fabric cycles after reset, %0d reads",
                     core_cycles, fabric_cycles, reads);
        end else begin
            $display("fourstate: FAIL, %0d unknown control outputs or missing answers over %0d core and %0d fabric cycles after reset",
                     faults, core_cycles, fabric_cycles);
            $error("control outputs unknown after reset");
        end
        $finish;
    end

    initial begin
        #(TIME_LIMIT);
        $display("fourstate: FAIL, no end after %0.0f ns", TIME_LIMIT);
        $error("time limit");
        $finish;
    end

endmodule
