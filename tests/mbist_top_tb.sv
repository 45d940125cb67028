// Chip-level memory test harness

`timescale 1ns/1ps

module mbist_top_tb;

  import ecs_macro_fault_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_MBIST_SELECT = 12'h00C;
  localparam logic [11:0] ADDRESS_MBIST_RESULT_LO = 12'h010;
  localparam logic [11:0] ADDRESS_MBIST_RESULT_HI = 12'h014;
  localparam logic [31:0] DESIGN_ID = 32'h0EC5_0110;
  localparam int DONE_LIMIT = 10000;
  localparam int READY_LIMIT = 200;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         mbist_mode = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [63:0]  ing_ready;
  wire  [63:0]  grant_valid;
  wire  [383:0] grant_ingress;
  wire  [85:0]  scan_out;

  // Run clk at 850 MHz and pclk at 100 MHz
  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;

  ecs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (64'd0),
    .ing_set       (64'd0),
    .ing_dest      (384'd0),
    .ing_ready     (ing_ready),
    .fb_valid      (1'b0),
    .fb_port       (6'd0),
    .fb_occupancy  (8'd0),
    .fb_mark       (1'b0),
    .grant_valid   (grant_valid),
    .grant_ingress (grant_ingress),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_mode    (mbist_mode),
    .scan_in       (86'd0),
    .scan_out      (scan_out)
  );

  int clk_cycles = 0;
  int errors = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // Stop a run whose accesses or test never end
  initial begin
    #100us;
    $display("mbist_sim_top: FAIL, time-out at %0t", $time);
    $fatal(1);
  end

  // Run one APB access. The signals change at falling pclk edges, and the
  // access ends at the rising edge after the falling edge that sees pready.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write_data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < READY_LIMIT);
    if (apb_pready !== 1'b1) begin
      $display("mbist_sim_top: FAIL, no pready %0d pclk cycles into the access to 0x%03h", READY_LIMIT, address);
      $fatal(1);
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $display("mbist_sim_top: pslverr %b on the %s of 0x%03h", apb_pslverr, write ? "write" : "read", address);
      errors++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  string fault_name;
  int fault_macro;
  logic [31:0] data;
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic [7:0] result;
  int start_cycle;
  int polls;

  initial begin
    // Plant the fault before the first clock edge
    if (!$value$plusargs("fault=%s", fault_name)) fault_name = "none";
    if (!$value$plusargs("fault_partition=%d", fault_partition)) fault_partition = -1;
    if (!$value$plusargs("fault_macro=%d", fault_macro)) fault_macro = -1;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 0;
    if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
    fault_ingress = fault_macro;
    if (fault_name == "none") fault_kind = FAULT_NONE;
    else if (fault_name == "cell0") fault_kind = FAULT_CELL_STUCK_0;
    else if (fault_name == "cell1") fault_kind = FAULT_CELL_STUCK_1;
    else if (fault_name == "mask") fault_kind = FAULT_MASK_STUCK_ON;
    else begin
      $display("mbist_sim_top: FAIL, unknown fault %s", fault_name);
      $fatal(1);
    end
    $display("mbist_sim_top: fault %s (kind %0d) partition %0d macro %0d address %0d bit %0d", fault_name, fault_kind,
             fault_partition, fault_ingress, fault_address, fault_bit);

    // Reset both domains in MBIST mode
    repeat (20) @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(negedge pclk);
    $display("mbist_sim_top: out of reset at clk cycle %0d", clk_cycles);

    // Check the APB path and the mode
    apb_access(1'b0, ADDRESS_ID, '0, data);
    $display("mbist_sim_top: ID 0x%08h", data);
    if (data !== DESIGN_ID) begin
      $display("mbist_sim_top: ID differs from 0x%08h", DESIGN_ID);
      errors++;
    end
    apb_access(1'b0, ADDRESS_STATUS, '0, data);
    $display("mbist_sim_top: STATUS 0x%08h before the start", data);
    if (data !== 32'h0000_0002) begin
      $display("mbist_sim_top: STATUS differs from 0x00000002 (MBIST_MODE set, MBIST_DONE clear)");
      errors++;
    end

    // Start the test and poll for its end
    apb_access(1'b1, ADDRESS_CTRL, 32'h1, data);
    start_cycle = clk_cycles;
    polls = 0;
    do begin
      apb_access(1'b0, ADDRESS_STATUS, '0, data);
      polls++;
    end while (data[0] !== 1'b1 && clk_cycles - start_cycle < DONE_LIMIT);
    if (data[0] !== 1'b1) begin
      $display("mbist_sim_top: FAIL, MBIST_DONE not set %0d clk cycles after the start (STATUS 0x%08h)", DONE_LIMIT, data);
      $fatal(1);
    end
    $display("mbist_sim_top: MBIST_DONE read %0d clk cycles after the start, %0d polls", clk_cycles - start_cycle, polls);

    // Read each macro's results from every partition
    for (int macro = 0; macro < 8; macro++) begin
      apb_access(1'b1, ADDRESS_MBIST_SELECT, 32'(macro), data);
      apb_access(1'b0, ADDRESS_MBIST_RESULT_LO, '0, result_low);
      apb_access(1'b0, ADDRESS_MBIST_RESULT_HI, '0, result_high);
      for (int partition = 0; partition < 8; partition++) begin
        result = partition < 4 ? result_low[8*partition +: 8] : result_high[8*(partition-4) +: 8];
        $display("mbist_sim_top: partition %0d macro %0d fail %b address %0d", partition, macro, result[7], result[6:0]);
      end
    end

    $display("mbist_sim_top: simulation done, %0d errors", errors);
    $finish;
  end

endmodule
