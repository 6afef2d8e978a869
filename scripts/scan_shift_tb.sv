`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef XPC_TOP
    localparam int CHAINS = 32;
`else
    localparam int CHAINS = 4;
`endif
    localparam int WINDOW = 256;
    localparam int LIMIT = 4096;
    localparam real QUARTER = 3.33334 / 4;
    localparam real CORE_PERIOD = 0.888889;
    localparam real FABRIC_PERIOD = 2.5;

    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic [3:0]        scan_clk = 4'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] sent [0:LIMIT-1];
    logic [CHAINS-1:0] seen [0:LIMIT-1];
    int                first_known [CHAINS];
    int                cycles;
    int                broken = 0;
    int                wrong_clocks = 0;
    int                lengths [CHAINS];
    int                expected [CHAINS];
    string             expected_file;
    string             record_file;

`ifdef XPC_TOP
    localparam real SETTLE = 5.0;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;

    // The capture controller runs on the free core clock. The free clocks
    // start 5 ns after the static pins are set, as on a tester, because at
    // the slow corner an SRAM enable still settles from them 0.8 ns in and
    // would fail its setup check at the first core edge.
    initial begin
        #(SETTLE);
        fork
            forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
            forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
        join
    end

    // functional inputs stay unknown, since shift must not depend on them
    xpc_top dut (
        .core_clk(core_clk),
        .fabric_clk(fabric_clk),
        .scan_clk0(scan_clk[0]),
        .scan_clk1(scan_clk[1]),
        .scan_clk2(scan_clk[2]),
        .scan_clk3(scan_clk[3]),
        .core_rst_n(1'bx),
        .fabric_rst_n(1'bx),
        .instr_valid(1'bx),
        .instr_step(7'bx),
        .instr_data({3200{1'bx}}),
        .xalarm(),
        .ahb_hsel(1'bx),
        .ahb_haddr(17'bx),
        .ahb_htrans(2'bx),
        .ahb_hwrite(1'bx),
        .ahb_hsize(3'bx),
        .ahb_hwdata(32'bx),
        .ahb_hready(1'bx),
        .ahb_hreadyout(),
        .ahb_hresp(),
        .ahb_hrdata(),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // group clocks at the tiles, and the host clock behind its wrapper
    wire [7:0] tile_clk = {dut.u_tile7.clk, dut.u_tile6.clk, dut.u_tile5.clk, dut.u_tile4.clk,
                           dut.u_tile3.clk, dut.u_tile2.clk, dut.u_tile1.clk, dut.u_tile0.clk};
    wire       host_clk = dut.\u_clock_fabric.u_func_gate.u_icg .GCLK;
    logic      counting = 1'b0;
    int        pulses [9];
    int        unknown_edges [9];
    logic [8:0] last_clk;

    always @({host_clk, tile_clk}) begin
        for (int line = 0; line < 9; line++) begin
            logic now;
            now = line < 8 ? tile_clk[line] : host_clk;
            if (counting && now !== last_clk[line]) begin
                if (last_clk[line] === 1'b0 && now === 1'b1)
                    pulses[line]++;
                else if (now !== 1'b0 && now !== 1'b1)
                    unknown_edges[line]++;
            end
            last_clk[line] = now;
        end
    end
`else
    xpc_tile dut (
        .clk(scan_clk[0]),
        .rst_n(1'bx),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .in_valid(1'bx),
        .in_step(7'bx),
        .in_data({400{1'bx}}),
        .in_bcast({128{1'bx}}),
        .in_rearm(1'bx),
        .out_result(),
        .out_xalarm(),
        .out_ev_first(),
        .out_ev_beat(),
        .out_drop()
    );
`endif

    function automatic logic known(logic value);
        return value === 1'b0 || value === 1'b1;
    endfunction

    // one shift cycle, group g rising g quarters into it for half a period
    task automatic shift_cycle();
        scan_clk[0] = 1'b1;
        scan_clk[2] = 1'b0;
        #(QUARTER);
        scan_clk[1] = 1'b1;
        scan_clk[3] = 1'b0;
        #(QUARTER);
        scan_clk[2] = 1'b1;
        scan_clk[0] = 1'b0;
        #(QUARTER);
        scan_clk[3] = 1'b1;
        scan_clk[1] = 1'b0;
        #(QUARTER / 2);
    endtask

    function automatic bit filled();
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_known[chain] < 0 || cycles - first_known[chain] < WINDOW)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // polarity of one output against one input, or -1 where a bit differs
    function automatic int polarity(int out_chain, int in_chain, int length);
        logic inverted;
        inverted = seen[length][out_chain] ^ sent[0][in_chain];
        for (int cycle = length; cycle < cycles; cycle++) begin
            if (!known(seen[cycle][out_chain]) || (seen[cycle][out_chain] ^ sent[cycle - length][in_chain]) !== inverted)
                return -1;
        end
        return int'(inverted);
    endfunction

    initial begin
        int seed;
        int shortest;
        int longest;
        int inverting;
        string capture_note;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_known[chain] = -1;
            lengths[chain] = -1;
        end

        // A run with delays must find the lengths of the run without them. A
        // hold race lets one flop pass its input on at the same edge, so its
        // chain shifts intact but one flop short.
        if ($value$plusargs("expect_lengths=%s", expected_file)) begin
            int file;
            file = $fopen(expected_file, "r");
            if (file == 0) begin
                $display("scan: FAIL, cannot read %s", expected_file);
                $finish;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($fscanf(file, "%d", expected[chain]) != 1) begin
                    $display("scan: FAIL, %s holds fewer than %0d lengths", expected_file, CHAINS);
                    $finish;
                end
            end
            $fclose(file);
        end

        // settle the capture controller with scan_en high
`ifdef XPC_TOP
        #(SETTLE + 10 * CORE_PERIOD);
`endif
        #(3 * QUARTER + QUARTER / 2);

        // shift, sampling every output after the last group has shifted
        cycles = 0;
        while (cycles < LIMIT && !filled()) begin
            shift_cycle();
            seen[cycles] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (first_known[chain] < 0 && known(scan_out[chain]))
                    first_known[chain] = cycles;
            end
            sent[cycles] = CHAINS'($random(seed));
            for (int word = 32; word < CHAINS; word += 32)
                sent[cycles][word +: 32] = $random(seed);
            scan_in = sent[cycles];
            cycles++;
            #(QUARTER / 2);
        end
        scan_clk = 4'b0;

        // chains
        shortest = LIMIT;
        longest = 0;
        inverting = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            int sense;
            length = first_known[chain];
            if (length < 1 || cycles - length < WINDOW) begin
                $display("chain %0d: no intact pattern at scan_out[%0d] within %0d shifts", chain, chain, cycles);
                broken++;
                continue;
            end
            sense = polarity(chain, chain, length);
            if (sense < 0) begin
                for (int other = 0; other < CHAINS; other++) begin
                    if (other != chain && polarity(chain, other, length) >= 0)
                        $display("chain %0d: scan_out[%0d] carries scan_in[%0d]", chain, chain, other);
                end
                $display("chain %0d: bits after %0d shifts differ from scan_in[%0d]", chain, length, chain);
                broken++;
                continue;
            end
            $display("chain %0d: %0d flops, %s, %0d bits intact", chain, length,
                     sense ? "inverting" : "not inverting", cycles - length);
            lengths[chain] = length;
            if (expected_file != "" && length != expected[chain]) begin
                $display("chain %0d: %0d flops where the run without delays found %0d", chain, length, expected[chain]);
                broken++;
            end
            shortest = length < shortest ? length : shortest;
            longest = length > longest ? length : longest;
            inverting += sense;
        end

        capture_note = "";
`ifdef XPC_TOP
        // capture, with the shift clocks stopped before scan_en falls
        #(4 * CORE_PERIOD);
        for (int line = 0; line < 9; line++) begin
            pulses[line] = 0;
            unknown_edges[line] = 0;
        end
        counting = 1'b1;
        #(3 * CORE_PERIOD);
        scan_en = 1'b0;
        #(24 * CORE_PERIOD);
        counting = 1'b0;
        for (int tile = 0; tile < 8; tile++) begin
            $display("capture: group %0d clock at u_tile%0d: %0d pulses, %0d unknown edges",
                     tile % 4, tile, pulses[tile], unknown_edges[tile]);
            if (pulses[tile] != 2 || unknown_edges[tile] != 0)
                wrong_clocks++;
        end
        $display("capture: host clock: %0d pulses, %0d unknown edges", pulses[8], unknown_edges[8]);
        if (pulses[8] != 0 || unknown_edges[8] != 0)
            wrong_clocks++;
        if (wrong_clocks == 0)
            capture_note = ", two capture pulses in every group and none on the host clock";
        else
            capture_note = $sformatf(", wrong capture pulses on %0d of 9 clocks", wrong_clocks);
`endif

        if ($value$plusargs("record_lengths=%s", record_file)) begin
            int file;
            file = $fopen(record_file, "w");
            for (int chain = 0; chain < CHAINS; chain++)
                $fdisplay(file, "%0d", lengths[chain]);
            $fclose(file);
        end

        if (broken == 0 && wrong_clocks == 0)
            $display("scan: PASS, %0d chains of %0d to %0d flops%s, %0d inverting, every bit intact over %0d shifts%s",
                     CHAINS, shortest, longest, expected_file != "" ? " as without delays" : "", inverting, cycles,
                     capture_note);
        else
            $display("scan: FAIL, %0d of %0d chains broken over %0d shifts%s", broken, CHAINS, cycles, capture_note);
        $finish;
    end

endmodule
