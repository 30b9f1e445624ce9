`timescale 1ns/1ps

module rmt_xprop_tb;

    reg core_clk = 1'b0;
    reg hclk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ahb_hresetn = 1'b0;

    reg [7:0] in_valid = 8'b0;
    reg [1535:0] in_header = 1536'b0;
    wire [7:0] out_valid;
    wire [1535:0] out_header;
    wire [319:0] out_result;

    reg ahb_hsel = 1'b0;
    reg [11:0] ahb_haddr = 12'b0;
    reg [1:0] ahb_htrans = 2'b0;
    reg ahb_hwrite = 1'b0;
    reg [2:0] ahb_hsize = 3'd2;
    reg [31:0] ahb_hwdata = 32'b0;
    reg ahb_hready = 1'b1;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    reg scan_en = 1'b0;
    reg [56:0] scan_in = 57'b0;
    wire [56:0] scan_out;

    integer errors = 0;
    integer cycle;

    always #0.4715 core_clk = ~core_clk;
    always #1.0 hclk = ~hclk;

    riverine_rmt dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .in_valid(in_valid),
        .in_header(in_header),
        .out_valid(out_valid),
        .out_header(out_header),
        .out_result(out_result),
        .hclk(hclk),
        .ahb_hresetn(ahb_hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // control outputs must be known from the first edge after each reset has acted
    task check_controls;
        input [8*16-1:0] phase;
        begin
            if (^out_valid === 1'bx) begin
                $display("XPROP FAIL %0s: out_valid is %b at %t", phase, out_valid, $time);
                errors = errors + 1;
            end
            if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
                $display("XPROP FAIL %0s: hreadyout %b hresp %b at %t", phase, ahb_hreadyout, ahb_hresp, $time);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        repeat (8) @(posedge hclk);
        ahb_hresetn = 1'b1;
        repeat (6) @(posedge core_clk);
        core_rst_n = 1'b1;

        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_controls("after reset");
            in_valid = {8{cycle[0]}};
            in_header = {48{cycle[31:0] ^ 32'h5a5a_1234}};
        end

        // one read of STATUS, whose data must be known
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = 12'h004;
        ahb_htrans = 2'b10;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        while (ahb_hreadyout !== 1'b1) @(negedge hclk);
        if (^ahb_hrdata === 1'bx) begin
            $display("XPROP FAIL status read: hrdata is %h", ahb_hrdata);
            errors = errors + 1;
        end

        if (errors == 0) $display("XPROP PASS");
        else $display("XPROP FAIL %0d errors", errors);
        $finish;
    end

endmodule
