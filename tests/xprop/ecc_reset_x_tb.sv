// Reset X-propagation testbenches

`timescale 1ns/1ps

// Tile
// Clear SCAN_OUT_KNOWN for a netlist with scan chains, whose scan_out comes from a flop without
// reset.
module ecc_tile_reset_x_tb #(
  parameter bit SCAN_OUT_KNOWN = 1'b1
);

  localparam real PERIOD_NS = 0.909;

  // The quadrant's pin must be low for at least four cycles, and the tile sees a pulse of the same
  // length from its reset register.
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam int REPORT_INTERVAL = 16;
  localparam int ERROR_LIMIT = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         host_cmd_valid = 1'b0;
  wire          host_cmd_ready;
  logic [39:0]  host_cmd = '0;
  logic         host_wr_valid = 1'b0;
  wire          host_wr_ready;
  logic [255:0] host_wr_data = '0;
  logic [31:0]  host_wr_mask = '0;
  wire          host_rd_valid;
  logic         host_rd_ready = 1'b1;
  wire [255:0]  host_rd_data;
  wire [1:0]    host_rd_status;
  wire          phy_cmd_valid;
  wire [39:0]   phy_cmd;
  wire [279:0]  phy_wr_cw;
  logic         phy_rd_valid = 1'b0;
  logic [279:0] phy_rd_cw = '0;
  wire          csr_req_valid;
  wire          csr_req_write;
  wire [7:0]    csr_req_register;
  wire [15:0]   csr_req_data;
  logic         csr_rsp_valid = 1'b0;
  logic [31:0]  csr_rsp_data = '0;
  wire          csr_err_valid;
  wire          csr_err_uncorrectable;
  wire [31:0]   csr_err_address;
  logic         csr_correct_en = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  string level;
  int    errors = 0;
  int    ready_cycle = -1;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  ecc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd(host_cmd),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .host_wr_mask(host_wr_mask),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .host_rd_status(host_rd_status),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd(phy_cmd),
    .phy_wr_cw(phy_wr_cw),
    .phy_rd_valid(phy_rd_valid),
    .phy_rd_cw(phy_rd_cw),
    .csr_req_valid(csr_req_valid),
    .csr_req_write(csr_req_write),
    .csr_req_register(csr_req_register),
    .csr_req_data(csr_req_data),
    .csr_rsp_valid(csr_rsp_valid),
    .csr_rsp_data(csr_rsp_data),
    .csr_err_valid(csr_err_valid),
    .csr_err_uncorrectable(csr_err_uncorrectable),
    .csr_err_address(csr_err_address),
    .csr_correct_en(csr_correct_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive random payloads with every valid low
  task automatic drive_payloads();
    host_cmd = {$urandom, $urandom};
    for (int word = 0; word < 8; word++) begin
      host_wr_data[32*word +: 32] = $urandom;
    end
    host_wr_mask = $urandom;
    for (int word = 0; word < 9; word++) begin
      phy_rd_cw[32*word +: 32] = $urandom;
    end
    csr_rsp_data = $urandom;
    scan_in = $urandom;
  endtask

  // Check one output bit
  task automatic check_control(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $error("%s is %b in cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  // Check every control output
  task automatic check_controls(int cycle);
    check_control("host_cmd_ready", host_cmd_ready, cycle);
    check_control("host_wr_ready", host_wr_ready, cycle);
    check_control("host_rd_valid", host_rd_valid, cycle);
    check_control("phy_cmd_valid", phy_cmd_valid, cycle);
    check_control("csr_req_valid", csr_req_valid, cycle);
    check_control("csr_err_valid", csr_err_valid, cycle);
    if (SCAN_OUT_KNOWN) begin
      for (int chain = 0; chain < 16; chain++) begin
        check_control($sformatf("scan_out[%0d]", chain), scan_out[chain], cycle);
      end
    end
  endtask

  // Count unknown payload bits
  function automatic int data_unknown_bits();
    int count;
    count = $countbits(host_rd_data, 1'bx, 1'bz) + $countbits(host_rd_status, 1'bx, 1'bz)
          + $countbits(phy_cmd, 1'bx, 1'bz) + $countbits(phy_wr_cw, 1'bx, 1'bz)
          + $countbits(csr_req_write, 1'bx, 1'bz) + $countbits(csr_req_register, 1'bx, 1'bz)
          + $countbits(csr_req_data, 1'bx, 1'bz) + $countbits(csr_err_uncorrectable, 1'bx, 1'bz)
          + $countbits(csr_err_address, 1'bx, 1'bz);
    if (!SCAN_OUT_KNOWN) begin
      count += $countbits(scan_out, 1'bx, 1'bz);
    end
    return count;
  endfunction

  function automatic int data_bits();
    return 256 + 2 + 40 + 280 + 1 + 8 + 16 + 1 + 32 + (SCAN_OUT_KNOWN ? 0 : 16);
  endfunction

  initial begin
    if (!$value$plusargs("level=%s", level)) begin
      level = "rtl";
    end
    $display("xprop ecc_tile %s: four-state start, rst_n low for %0d cycles", level, RESET_CYCLES);
    drive_payloads();

    // Hold the reset and release it away from the rising edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xprop ecc_tile %s: rst_n high at %0.3f ns", level, $realtime);

    // Check every cycle after reset
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
      if (ready_cycle < 0 && host_cmd_ready === 1'b1 && host_wr_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("xprop ecc_tile %s: ready outputs high in cycle %0d after reset", level, cycle);
      end
      if (cycle % REPORT_INTERVAL == 0) begin
        $display("xprop ecc_tile %s: cycle %0d, %0d unknown control samples, %0d of %0d data bits unknown",
                 level, cycle, errors, data_unknown_bits(), data_bits());
      end
      drive_payloads();
    end

    // Summarize
    if (ready_cycle < 0) begin
      errors++;
      $error("ready outputs never rose within %0d cycles after reset", CHECK_CYCLES);
    end
    if (errors == 0) begin
      $display("xprop PASS ecc_tile %s: control outputs known for %0d cycles, %0d of %0d data bits unknown",
               level, CHECK_CYCLES, data_unknown_bits(), data_bits());
    end else begin
      $display("xprop FAIL ecc_tile %s: %0d errors in %0d cycles after reset", level, errors,
               CHECK_CYCLES);
    end
    $finish;
  end

endmodule

// Quadrant
// Clear SCAN_OUT_KNOWN when the tiles have scan chains.
module ecc_quadrant_reset_x_tb #(
  parameter bit SCAN_OUT_KNOWN = 1'b1
);

  localparam int TILES = 8;
  localparam real PERIOD_NS = 0.909;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Two synchronizer stages and the reset register put the tiles into reset on the third edge
  // that samples rst_n low, and they clear on the fourth, which is the documented minimum.
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;
  localparam int REPORT_INTERVAL = 16;
  localparam int ERROR_LIMIT = 20;

  logic                mclk = 1'b0;
  logic                scan_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [TILES-1:0]    host_cmd_valid = '0;
  wire [TILES-1:0]     host_cmd_ready;
  logic [TILES*40-1:0] host_cmd = '0;
  logic [TILES-1:0]    host_wr_valid = '0;
  wire [TILES-1:0]     host_wr_ready;
  logic [TILES*256-1:0] host_wr_data = '0;
  logic [TILES*32-1:0] host_wr_mask = '0;
  wire [TILES-1:0]     host_rd_valid;
  logic [TILES-1:0]    host_rd_ready = '1;
  wire [TILES*256-1:0] host_rd_data;
  wire [TILES*2-1:0]   host_rd_status;
  wire [TILES-1:0]     phy_cmd_valid;
  wire [TILES*40-1:0]  phy_cmd;
  wire [TILES*280-1:0] phy_wr_cw;
  logic [TILES-1:0]    phy_rd_valid = '0;
  logic [TILES*280-1:0] phy_rd_cw = '0;
  logic                scan_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  wire [15:0]          scan_out;

  string level;
  int    errors = 0;
  int    ready_cycle = -1;

  always #(PERIOD_NS / 2.0) mclk = ~mclk;
  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  ecc_quadrant dut (
    .mclk(mclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd(host_cmd),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .host_wr_mask(host_wr_mask),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .host_rd_status(host_rd_status),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd(phy_cmd),
    .phy_wr_cw(phy_wr_cw),
    .phy_rd_valid(phy_rd_valid),
    .phy_rd_cw(phy_rd_cw),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive random payloads with every valid low
  task automatic drive_payloads();
    for (int word = 0; word < TILES * 40 / 32; word++) begin
      host_cmd[32*word +: 32] = $urandom;
    end
    for (int word = 0; word < TILES * 256 / 32; word++) begin
      host_wr_data[32*word +: 32] = $urandom;
    end
    for (int word = 0; word < TILES * 32 / 32; word++) begin
      host_wr_mask[32*word +: 32] = $urandom;
    end
    for (int word = 0; word < TILES * 280 / 32; word++) begin
      phy_rd_cw[32*word +: 32] = $urandom;
    end
    scan_in = $urandom;
  endtask

  // Check one output bit
  task automatic check_bit(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $error("%s is %b in cycle %0d after reset", name, value, cycle);
      end
    end
  endtask

  // Check one control output of every tile
  task automatic check_control(string name, logic [TILES-1:0] value, int cycle);
    for (int tile = 0; tile < TILES; tile++) begin
      check_bit($sformatf("%s[%0d]", name, tile), value[tile], cycle);
    end
  endtask

  // Check every control output
  task automatic check_controls(int cycle);
    check_control("host_cmd_ready", host_cmd_ready, cycle);
    check_control("host_wr_ready", host_wr_ready, cycle);
    check_control("host_rd_valid", host_rd_valid, cycle);
    check_control("phy_cmd_valid", phy_cmd_valid, cycle);
    if (SCAN_OUT_KNOWN) begin
      for (int chain = 0; chain < 16; chain++) begin
        check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain], cycle);
      end
    end
  endtask

  // Count unknown payload bits
  function automatic int data_unknown_bits();
    int count;
    count = $countbits(host_rd_data, 1'bx, 1'bz) + $countbits(host_rd_status, 1'bx, 1'bz)
          + $countbits(phy_cmd, 1'bx, 1'bz) + $countbits(phy_wr_cw, 1'bx, 1'bz);
    if (!SCAN_OUT_KNOWN) begin
      count += $countbits(scan_out, 1'bx, 1'bz);
    end
    return count;
  endfunction

  function automatic int data_bits();
    return TILES * (256 + 2 + 40 + 280) + (SCAN_OUT_KNOWN ? 0 : 16);
  endfunction

  initial begin
    if (!$value$plusargs("level=%s", level)) begin
      level = "rtl";
    end
    $display("xprop ecc_quadrant %s: four-state start, rst_n low for %0d cycles", level, RESET_CYCLES);
    drive_payloads();

    // Hold the reset and release it away from the rising edge
    repeat (RESET_CYCLES) @(posedge mclk);
    @(negedge mclk);
    rst_n = 1'b1;
    $display("xprop ecc_quadrant %s: rst_n high at %0.3f ns", level, $realtime);

    // Check every cycle after reset
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge mclk);
      check_controls(cycle);
      if (ready_cycle < 0 && host_cmd_ready === '1 && host_wr_ready === '1) begin
        ready_cycle = cycle;
        $display("xprop ecc_quadrant %s: ready outputs of every tile high in cycle %0d after reset", level,
                 cycle);
      end
      if (cycle % REPORT_INTERVAL == 0) begin
        $display("xprop ecc_quadrant %s: cycle %0d, %0d unknown control samples, %0d of %0d data bits unknown",
                 level, cycle, errors, data_unknown_bits(), data_bits());
      end
      drive_payloads();
    end

    // Summarize
    if (ready_cycle < 0) begin
      errors++;
      $error("ready outputs never rose within %0d cycles after reset", CHECK_CYCLES);
    end
    if (errors == 0) begin
      $display("xprop PASS ecc_quadrant %s: control outputs known for %0d cycles, %0d of %0d data bits unknown",
               level, CHECK_CYCLES, data_unknown_bits(), data_bits());
    end else begin
      $display("xprop FAIL ecc_quadrant %s: %0d errors in %0d cycles after reset", level, errors,
               CHECK_CYCLES);
    end
    $finish;
  end

endmodule
