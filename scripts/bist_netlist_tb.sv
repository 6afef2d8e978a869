`timescale 1ns / 1fs

`ifndef CORE_PERIOD_NS
`define CORE_PERIOD_NS 0.888889
`endif

module bist_netlist_tb;

    localparam real CORE_PERIOD = `CORE_PERIOD_NS;
    localparam real FABRIC_PERIOD = 2.5;
    localparam real RESET_LENGTH = 20.0;
    localparam real SETTLE = 5.0;
    localparam real DRIVE_DELAY = 1.0;
    localparam real SAMPLE_LEAD = 0.1;

    // register map
    localparam logic [16:0] ID_ADDRESS = 17'h00000;
    localparam logic [16:0] STATUS_ADDRESS = 17'h00004;
    localparam logic [16:0] CONTROL_ADDRESS = 17'h00008;
    localparam logic [16:0] TS_ADDRESS = 17'h10000;
    localparam logic [31:0] ID_VALUE = 32'h58504331;
    localparam logic [31:0] START_BIST = 32'h2;

    // STATUS bits
    localparam int CLEAR_BUSY = 0;
    localparam int BIST_BUSY = 1;
    localparam int BIST_DONE = 2;
    localparam int BIST_FAILED = 3;

    localparam int TRANSFER_LIMIT = 200;

    // Both runs are timed by polling STATUS from the host, so each figure
    // carries the crossing delay and one poll interval, a few tens of core
    // cycles.
    localparam int BIST_CYCLES = 20480;
    localparam int CLEAR_CYCLES = 2048;
    localparam int WINDOW_CYCLES = 100;

    // first and last word of each bank, then random slots
    localparam int EDGE_SLOTS [8] = '{0, 29 * 128 + 127, 2 * 128, 31 * 128 + 127,
                                      32 * 128, 61 * 128 + 127, 34 * 128, 63 * 128 + 127};
    localparam int RANDOM_SLOTS = 8;

    logic        core_clk = 1'b0;
    logic        fabric_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fabric_rst_n = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [16:0] ahb_haddr = 17'd0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire  [31:0] ahb_hrdata;
    wire  [63:0] xalarm;
    wire  [31:0] scan_out;

    int core_edges = 0;

    // The clocks start 5 ns after the static pins are set, as on a tester,
    // because at the slow corner a clock gate's enable still settles from them
    // at the first core edge. The reset is released after its minimum length
    // with the clocks running, and the core clock starts a quarter period
    // late, so that no core edge meets the release.
    initial begin
        #(SETTLE + CORE_PERIOD / 4);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #(SETTLE);
        forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end

    always @(posedge core_clk) core_edges++;

    xpc_top dut (
        .core_clk(core_clk),
        .fabric_clk(fabric_clk),
        .scan_clk0(1'b0),
        .scan_clk1(1'b0),
        .scan_clk2(1'b0),
        .scan_clk3(1'b0),
        .core_rst_n(core_rst_n),
        .fabric_rst_n(fabric_rst_n),
        .instr_valid(1'b0),
        .instr_step(7'd0),
        .instr_data({3200{1'b0}}),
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

    task automatic fail(string reason);
        $display("bist: FAIL, %s (at %0.1f ns, core cycle %0d)", reason, $realtime, core_edges);
        $finish;
    endtask

    // The bus is driven 1 ns after a fabric edge and read 0.1 ns before the
    // next one, within the host pins' budgets of 1 ns, so that the bench
    // also serves runs with the layout's delays.
    task automatic transfer(logic write, logic [16:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
        int waits;

        if (ahb_hreadyout !== 1'b1)
            fail($sformatf("ahb_hreadyout is %b before a transfer to %05x", ahb_hreadyout, address));

        // address phase
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        @(posedge fabric_clk);
        #(DRIVE_DELAY);

        // data phase, read at the end of each cycle
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? write_data : 32'd0;
        #(FABRIC_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
        waits = 0;
        while (ahb_hreadyout !== 1'b1) begin
            if (ahb_hreadyout !== 1'b0)
                fail($sformatf("ahb_hreadyout unknown during a transfer to %05x", address));
            if (++waits > TRANSFER_LIMIT)
                fail($sformatf("no answer from %05x within %0d fabric cycles", address, TRANSFER_LIMIT));
            #(FABRIC_PERIOD);
        end
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
            fail($sformatf("ahb_hresp unknown at the end of a transfer to %05x", address));
        error = ahb_hresp;
        read_data = ahb_hrdata;
        @(posedge fabric_clk);
        #(DRIVE_DELAY);
    endtask

    task automatic read_word(logic [16:0] address, output logic [31:0] value);
        logic error;
        transfer(1'b0, address, 32'd0, value, error);
        if (error)
            fail($sformatf("read of %05x answered ERROR", address));
        if ($isunknown(value))
            fail($sformatf("read of %05x returned %h", address, value));
    endtask

    task automatic write_word(logic [16:0] address, logic [31:0] value);
        logic [31:0] ignored;
        logic error;
        transfer(1'b1, address, value, ignored, error);
        if (error)
            fail($sformatf("write of %h to %05x answered ERROR", value, address));
    endtask

    function automatic string sram_names(logic [4:0] failed);
        string names [$];
        string text;
        for (int bank = 0; bank < 4; bank++)
            if (failed[bank])
                names.push_back($sformatf("bank %0d", bank));
        if (failed[4])
            names.push_back("the log");
        if (names.size() == 0)
            return "no named SRAM";
        text = names[0];
        for (int index = 1; index < names.size(); index++)
            text = {text, index == names.size() - 1 ? " and " : ", ", names[index]};
        return text;
    endfunction

    // polls STATUS until the bit falls and returns the core cycles it took
    task automatic wait_status_low(int status_bit, string name, int limit, output logic [31:0] status, output int cycles);
        int start;
        start = core_edges;
        do begin
            read_word(STATUS_ADDRESS, status);
            cycles = core_edges - start;
            if (status[status_bit] && cycles > limit)
                fail($sformatf("%s still set after %0d core cycles, STATUS %h", name, cycles, status));
        end while (status[status_bit]);
    endtask

    initial begin
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] high_word;
        int bist_cycles;
        int clear_cycles;
        int slots [$];

        $display("bist: core clock period %0.6f ns", CORE_PERIOD);

        // both resets at their minimum length
        #(SETTLE + RESET_LENGTH);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (16) @(posedge fabric_clk);
        #(DRIVE_DELAY);

        read_word(ID_ADDRESS, value);
        if (value !== ID_VALUE)
            fail($sformatf("ID reads %h", value));
        read_word(STATUS_ADDRESS, status);
        if (status !== 32'h1)
            fail($sformatf("STATUS after reset is %h, not a running clear alone", status));

        // start March C-, which stops the clear after reset
        write_word(CONTROL_ADDRESS, START_BIST);
        read_word(STATUS_ADDRESS, status);
        if (status !== 32'h2)
            fail($sformatf("STATUS after the BIST command is %h, not BIST busy alone", status));

        wait_status_low(BIST_BUSY, "BIST busy", BIST_CYCLES + WINDOW_CYCLES, status, bist_cycles);
        $display("BIST busy fell after %0d core cycles, STATUS %h", bist_cycles, status);
        if (!status[BIST_DONE])
            fail($sformatf("BIST ended without done, STATUS %h", status));
        if (status[BIST_FAILED] || status[8:4] != 5'd0)
            fail($sformatf("BIST reports a failure in %s, STATUS %h", sram_names(status[8:4]), status));
        if (bist_cycles < BIST_CYCLES - WINDOW_CYCLES)
            fail($sformatf("BIST ended after %0d core cycles, short of %0d", bist_cycles, BIST_CYCLES));

        // the clear that follows BIST
        wait_status_low(CLEAR_BUSY, "clear busy", CLEAR_CYCLES + WINDOW_CYCLES, status, clear_cycles);
        $display("clear busy fell %0d core cycles later, STATUS %h", clear_cycles, status);
        if (status !== 32'h4)
            fail($sformatf("STATUS after the clear is %h, not BIST done alone", status));
        if (clear_cycles < CLEAR_CYCLES - WINDOW_CYCLES)
            fail($sformatf("the clear ended after %0d core cycles, short of %0d", clear_cycles, CLEAR_CYCLES));

        // timestamps after the clear
        foreach (EDGE_SLOTS[index])
            slots.push_back(EDGE_SLOTS[index]);
        repeat (RANDOM_SLOTS)
            slots.push_back($urandom_range(64 * 128 - 1));

        foreach (slots[index]) begin
            read_word(TS_ADDRESS + 17'(8 * slots[index]), value);
            read_word(TS_ADDRESS + 17'(8 * slots[index] + 4), high_word);
            $display("slot %0d: cycle %h, source and valid %h", slots[index], value, high_word);
            if (value !== 32'd0 || high_word !== 32'd0)
                fail($sformatf("slot %0d reads %h %h after the clear", slots[index], high_word, value));
        end

        $display("bist: PASS, March C- passed on all five SRAMs in %0d core cycles, clear done %0d cycles later, %0d slots read 0",
                 bist_cycles, clear_cycles, slots.size());
        $finish;
    end

endmodule
