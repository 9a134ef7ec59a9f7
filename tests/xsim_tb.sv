`timescale 1ns/1ps

module xsim_tb;

  localparam int  LINKS = 8;
  localparam int  ACTIVE = 4;                   // slices 0 to 3 send, 4 to 7 stay silent
  localparam realtime CLK_PERIOD = 0.8928ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  APB_RESET_CYCLES = 4;
  localparam int  SLOT = 28;
  localparam int  CROSSINGS = 24;
  localparam logic [31:0] ID = 32'h5350_0001;
  localparam logic [31:0] ID_12 = 32'h5350_0012;
  localparam logic [31:0] ID_13 = 32'h5350_0013;
  localparam logic [31:0] ID_14 = 32'h5350_0014;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] LINK_ENABLE_ADDRESS = 12'h010;
  localparam int  QUIET_LINK = 3;
  localparam int  QUIET_SLOTS = 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // PORTS
  logic [LINKS-1:0][63:0] in_tdata = '0;
  logic [LINKS-1:0]       in_tvalid = '0;
  logic [LINKS-1:0]       in_tlast = '0;
  logic [LINKS-1:0][11:0] in_tuser = '0;
  wire  [LINKS-1:0]       in_tready;
  wire  [LINKS-1:0][63:0] out_tdata;
  wire  [LINKS-1:0]       out_tvalid;
  wire  [LINKS-1:0]       out_tlast;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [35:0] scan_out;

  spu_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .in0_tdata(in_tdata[0]), .in0_tvalid(in_tvalid[0]), .in0_tready(in_tready[0]), .in0_tlast(in_tlast[0]), .in0_tuser(in_tuser[0]),
    .in1_tdata(in_tdata[1]), .in1_tvalid(in_tvalid[1]), .in1_tready(in_tready[1]), .in1_tlast(in_tlast[1]), .in1_tuser(in_tuser[1]),
    .in2_tdata(in_tdata[2]), .in2_tvalid(in_tvalid[2]), .in2_tready(in_tready[2]), .in2_tlast(in_tlast[2]), .in2_tuser(in_tuser[2]),
    .in3_tdata(in_tdata[3]), .in3_tvalid(in_tvalid[3]), .in3_tready(in_tready[3]), .in3_tlast(in_tlast[3]), .in3_tuser(in_tuser[3]),
    .in4_tdata(in_tdata[4]), .in4_tvalid(in_tvalid[4]), .in4_tready(in_tready[4]), .in4_tlast(in_tlast[4]), .in4_tuser(in_tuser[4]),
    .in5_tdata(in_tdata[5]), .in5_tvalid(in_tvalid[5]), .in5_tready(in_tready[5]), .in5_tlast(in_tlast[5]), .in5_tuser(in_tuser[5]),
    .in6_tdata(in_tdata[6]), .in6_tvalid(in_tvalid[6]), .in6_tready(in_tready[6]), .in6_tlast(in_tlast[6]), .in6_tuser(in_tuser[6]),
    .in7_tdata(in_tdata[7]), .in7_tvalid(in_tvalid[7]), .in7_tready(in_tready[7]), .in7_tlast(in_tlast[7]), .in7_tuser(in_tuser[7]),
    .out0_tdata(out_tdata[0]), .out0_tvalid(out_tvalid[0]), .out0_tlast(out_tlast[0]),
    .out1_tdata(out_tdata[1]), .out1_tvalid(out_tvalid[1]), .out1_tlast(out_tlast[1]),
    .out2_tdata(out_tdata[2]), .out2_tvalid(out_tvalid[2]), .out2_tlast(out_tlast[2]),
    .out3_tdata(out_tdata[3]), .out3_tvalid(out_tvalid[3]), .out3_tlast(out_tlast[3]),
    .out4_tdata(out_tdata[4]), .out4_tvalid(out_tvalid[4]), .out4_tlast(out_tlast[4]),
    .out5_tdata(out_tdata[5]), .out5_tvalid(out_tvalid[5]), .out5_tlast(out_tlast[5]),
    .out6_tdata(out_tdata[6]), .out6_tvalid(out_tvalid[6]), .out6_tlast(out_tlast[6]),
    .out7_tdata(out_tdata[7]), .out7_tvalid(out_tvalid[7]), .out7_tlast(out_tlast[7]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(36'd0), .scan_out(scan_out)
  );

  // RELEASE 1.1
  // With +link_enable the design has LINK_ENABLE. Its reset value is read after power-up, and in the last
  // traffic link 3 is disabled for a few slots, in which it must send nothing, and then enabled again.
  bit link_enable_checked;
  bit link_quiet = 1'b0;
  int link_headers [LINKS] = '{default: 0};
  int headers_at_enable = -1;

  initial link_enable_checked = $test$plusargs("link_enable");

  // RELEASE 1.2
  // With +status_bits, ID reads 0x5350_0012 and STATUS[15:8] the links' sampled enables while aligned: all
  // set or all clear after power-up, and link 3's clear while it is disabled.
  bit status_checked;
  initial status_checked = $test$plusargs("status_bits");

  // RELEASE 1.3
  // With +id_13 as well, ID reads 0x5350_0013; nothing else changes at the ports.
  bit id_13;
  initial id_13 = $test$plusargs("id_13");
  // With +id_14 in place of +id_13, ID reads 0x5350_0014
  bit id_14;
  initial id_14 = $test$plusargs("id_14");

  // UNKNOWN OUTPUTS
  // Each domain is checked from the first edge after its reset pin rises, on the falling edge.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int errors = 0;
  int headers = 0;
  int missing_headers = 0;
  int stub_words = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("XSIM FAIL %0.3f ns: %s", $realtime, message);
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      for (int link = 0; link < LINKS; link++) begin
        if ($isunknown(in_tready[link])) fail($sformatf("in%0d_tready is %b", link, in_tready[link]));
        if ($isunknown(out_tvalid[link])) fail($sformatf("out%0d_tvalid is %b", link, out_tvalid[link]));
        if ($isunknown(out_tlast[link])) fail($sformatf("out%0d_tlast is %b", link, out_tlast[link]));
        if (out_tvalid[link] === 1'b1 && $isunknown(out_tdata[link])) begin
          fail($sformatf("out%0d_tdata is %h while out%0d_tvalid is high", link, out_tdata[link], link));
        end
      end
    end
    if (link_quiet && (out_tvalid[QUIET_LINK] !== 1'b0 || out_tlast[QUIET_LINK] !== 1'b0 || out_tdata[QUIET_LINK] !== '0)) begin
      fail($sformatf("out%0d sent while disabled: tvalid %b, tlast %b, tdata %h", QUIET_LINK,
                     out_tvalid[QUIET_LINK], out_tlast[QUIET_LINK], out_tdata[QUIET_LINK]));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
    end
  end

  // LINK ACTIVITY
  // Without headers on the links the data check above would hold vacuously.
  logic [LINKS-1:0] in_crossing = '0;

  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (out_tvalid[link] === 1'b1) begin
        if (!in_crossing[link]) begin
          headers++;
          link_headers[link]++;
          if (out_tdata[link][27] === 1'b1) missing_headers++;
        end else begin
          stub_words++;
        end
        in_crossing[link] = !(out_tlast[link] === 1'b1);
      end
    end
  end

  // RESETS
  // Both pins fall at time 0 and are held for their minimum lengths; the design starts unknown.
  task automatic reset_both();
    fork
      begin
        rst_n <= 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        presetn <= 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn <= 1'b1;
      end
    join
  endtask

  // INPUT TRAFFIC
  // One word a crossing: a record of module 0 with a seed and a correlation cluster one half-strip above
  function automatic logic [63:0] crossing_word(input int crossing, input int slice);
    logic [9:0]  address;
    logic [13:0] seed;
    logic [13:0] partner;
    address = 10'(64 + 8 * slice + crossing % 16);
    seed = {1'b0, address, 3'd1};
    partner = {1'b1, address + 10'd1, 3'd2};
    return {3'd0, 3'd2, 1'b1, 1'b0, 28'd0, partner, seed};
  endfunction

  task automatic send_crossing(input int slice, input int crossing);
    in_tdata[slice] <= crossing_word(crossing, slice);
    in_tuser[slice] <= 12'(100 + crossing);
    in_tlast[slice] <= 1'b1;
    in_tvalid[slice] <= 1'b1;
    do @(posedge clk); while (in_tready[slice] !== 1'b1);
    in_tvalid[slice] <= 1'b0;
    in_tdata[slice] <= '0;
    in_tlast[slice] <= 1'b0;
  endtask

  task automatic traffic(input int first, input int count);
    for (int crossing = first; crossing < first + count; crossing++) begin
      fork
        begin
          for (int slice = 0; slice < ACTIVE; slice++) begin
            automatic int s = slice;
            fork
              send_crossing(s, crossing);
            join_none
          end
          wait fork;
        end
        repeat (SLOT) @(posedge clk);
      join
    end
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_checks();
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b0, 12'h000, 32'd0, read_data, error);
    if (read_data !== (id_14 ? ID_14 : id_13 ? ID_13 : status_checked ? ID_12 : ID) || error !== 1'b0) fail($sformatf("ID read gave %h, error %b", read_data, error));
    if (status_checked) begin
      apb_access(1'b0, STATUS_ADDRESS, 32'd0, read_data, error);
      if ($isunknown(read_data) || read_data[15:8] !== (read_data[0] ? 8'hFF : 8'h00) || error !== 1'b0) begin
        fail($sformatf("STATUS read gave %h, error %b, after power-up", read_data, error));
      end
    end
    apb_access(1'b1, 12'h004, 32'd8, read_data, error);
    if (error !== 1'b0) fail($sformatf("LATENCY write ended with error %b", error));
    apb_access(1'b0, 12'hFFC, 32'd0, read_data, error);
    if (error !== 1'b1) fail($sformatf("unmapped read ended with error %b", error));
    if (link_enable_checked) begin
      apb_access(1'b0, LINK_ENABLE_ADDRESS, 32'd0, read_data, error);
      if (read_data !== 32'h0000_00FF || error !== 1'b0) begin
        fail($sformatf("LINK_ENABLE read gave %h, error %b, after power-up", read_data, error));
      end
    end
  endtask

  // Link 3 is disabled by a write with bits 31:8 set, which read back as zero
  task automatic link_enable_checks();
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b0, LINK_ENABLE_ADDRESS, 32'd0, read_data, error);
    if (read_data !== 32'h0000_00FF || error !== 1'b0) begin
      fail($sformatf("LINK_ENABLE read gave %h, error %b, after the core reset", read_data, error));
    end
    apb_access(1'b1, LINK_ENABLE_ADDRESS, ~(32'd1 << QUIET_LINK), read_data, error);
    if (error !== 1'b0) fail($sformatf("LINK_ENABLE write ended with error %b", error));
    apb_access(1'b0, LINK_ENABLE_ADDRESS, 32'd0, read_data, error);
    if (read_data !== (32'h0000_00FF & ~(32'd1 << QUIET_LINK)) || error !== 1'b0) begin
      fail($sformatf("LINK_ENABLE read gave %h, error %b, after the write", read_data, error));
    end

    // The crossing whose header came before the write may still send its stub words
    repeat (SLOT) @(posedge clk);
    link_quiet = 1'b1;
    if (status_checked) begin
      apb_access(1'b0, STATUS_ADDRESS, 32'd0, read_data, error);
      if (read_data[15:8] !== (8'hFF & ~(8'd1 << QUIET_LINK)) || read_data[0] !== 1'b1 || error !== 1'b0) begin
        fail($sformatf("STATUS read gave %h, error %b, with link %0d disabled", read_data, error, QUIET_LINK));
      end
    end
    repeat (QUIET_SLOTS * SLOT) @(posedge clk);
    link_quiet = 1'b0;

    apb_access(1'b1, LINK_ENABLE_ADDRESS, 32'h0000_00FF, read_data, error);
    if (error !== 1'b0) fail($sformatf("LINK_ENABLE write ended with error %b", error));
    headers_at_enable = link_headers[QUIET_LINK];
  endtask

  // SEQUENCE
  // Power-up from unknown, traffic, then both resets again in mid-traffic and more traffic.
  initial begin
    fork
      begin
        @(posedge rst_n);
        core_checked = 1'b1;
      end
      begin
        @(posedge presetn);
        apb_checked = 1'b1;
      end
    join_none
    reset_both();
    repeat (12) @(posedge clk);
    fork
      traffic(0, CROSSINGS);
      apb_checks();
    join
    fork
      reset_both();
      traffic(CROSSINGS, 2);
    join
    in_tvalid <= '0;
    repeat (12) @(posedge clk);
    fork
      traffic(CROSSINGS + 2, CROSSINGS);
      if (link_enable_checked) link_enable_checks();
    join
    repeat (4 * SLOT) @(posedge clk);

    $display("XSIM headers %0d, missing %0d, stub words %0d", headers, missing_headers, stub_words);
    if (headers == 0 || missing_headers == 0 || stub_words == 0) fail("the links sent no data, so the data check proves nothing");
    if (link_enable_checked) begin
      $display("XSIM link %0d headers %0d, %0d of them after LINK_ENABLE was set again", QUIET_LINK,
               link_headers[QUIET_LINK], link_headers[QUIET_LINK] - headers_at_enable);
      if (headers_at_enable < 0 || link_headers[QUIET_LINK] == headers_at_enable) begin
        fail($sformatf("link %0d sent no header after LINK_ENABLE was set again", QUIET_LINK));
      end
    end
    if (errors == 0) $display("XSIM PASS");
    else $display("XSIM FAIL %0d findings", errors);
    $finish;
  end

  initial begin
    #(200us);
    $display("XSIM FAIL watchdog");
    $finish;
  end

endmodule
