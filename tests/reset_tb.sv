// Four-state reset simulation of the top

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_HALF = 0.588;
  localparam real PCLK_HALF = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1200;

  // Reset values and the register map of the Interface document
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h0EC5_0110;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ENABLE_LO_ADDRESS = 12'h030;
  localparam logic [11:0] ENABLE_HI_ADDRESS = 12'h034;
  localparam logic [11:0] UNLISTED_ADDRESS = 12'h038;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic [63:0] ing_valid;
  logic [63:0] ing_set;
  logic [383:0] ing_dest;
  logic fb_valid;
  logic [5:0] fb_port;
  logic [7:0] fb_occupancy;
  logic fb_mark;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic test_mode;
  logic scan_en;
  logic mbist_mode;
  logic [85:0] scan_in;
  wire [63:0] ing_ready;
  wire [63:0] grant_valid;
  wire [383:0] grant_ingress;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [85:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  ecs_top dut (.*);

  bit checking = 1'b0;
  int unknown_clk = 0;
  int unknown_pclk = 0;
  int errors = 0;
  int grants = 0;
  bit [63:0] granted [64];
  int first_grant [64];
  int cycle = 0;

  // Check the core outputs at every clk edge once reset has acted
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(ing_ready) || $isunknown(grant_valid) || $isunknown(grant_ingress)) begin
        if (unknown_clk < 10) begin
          $display("reset_sim: cycle %0d unknown ing_ready %h grant_valid %h grant_ingress[47:0] %h", cycle, ing_ready, grant_valid, grant_ingress[47:0]);
        end
        unknown_clk++;
      end
      for (int destination = 0; destination < 64; destination++) begin
        if (grant_valid[destination] === 1'b1 && !$isunknown(grant_ingress[6*destination +: 6])) begin
          if (granted[destination] == '0) first_grant[destination] = cycle;
          granted[destination][grant_ingress[6*destination +: 6]] = 1'b1;
          grants++;
        end
      end
    end
  end

  // Check the APB outputs at every pclk edge once reset has acted
  always @(negedge pclk) begin
    if (checking && ($isunknown(apb_pready) || $isunknown(apb_pslverr) || $isunknown(apb_prdata))) begin
      if (unknown_pclk < 10) begin
        $display("reset_sim: unknown apb_pready %b apb_pslverr %b apb_prdata %h", apb_pready, apb_pslverr, apb_prdata);
      end
      unknown_pclk++;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pwrite <= 1'b1;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    $display("reset_sim: APB write of %h to 0x%03h, pslverr %b, after %0d pclk cycles", data, address, apb_pslverr, waits);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("reset_sim: APB write of 0x%03h expected to end without pslverr", address);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error, input logic check_data);
    int waits;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    $display("reset_sim: APB read of 0x%03h gives %h, pslverr %b, after %0d pclk cycles", address, apb_prdata, apb_pslverr, waits);
    if (apb_pready !== 1'b1 || apb_pslverr !== expect_error || (check_data && apb_prdata !== expected)) begin
      $display("reset_sim: APB read of 0x%03h expected %h with pslverr %b", address, expected, expect_error);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    // Start with every input unknown
    {rst_n, presetn, ing_valid, ing_set, ing_dest, fb_valid, fb_port, fb_occupancy, fb_mark} = 'x;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, test_mode, scan_en, mbist_mode, scan_in} = 'x;
    $display("reset_sim: inputs unknown for 20 ns");
    #20;

    // Hold the inputs at defined levels with both resets asserted
    {rst_n, presetn} = 2'b00;
    {ing_valid, ing_set, ing_dest, fb_valid, fb_port, fb_occupancy, fb_mark} = '0;
    {apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, test_mode, scan_en, mbist_mode, scan_in} = '0;
    repeat (4) @(negedge pclk);
    repeat (RESET_CYCLES) @(negedge clk);
    checking = 1'b1;
    $display("reset_sim: both resets asserted, outputs checked from cycle %0d", cycle);
    repeat (RESET_CYCLES) @(negedge clk);

    // Release both resets
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_sim: both resets released at cycle %0d", cycle);

    // The destination enables come out of reset at 0; enable every destination
    apb_read(ENABLE_LO_ADDRESS, 32'd0, 1'b0, 1'b1);
    apb_read(ENABLE_HI_ADDRESS, 32'd0, 1'b0, 1'b1);
    apb_write(ENABLE_LO_ADDRESS, 32'hFFFF_FFFF);
    apb_write(ENABLE_HI_ADDRESS, 32'hFFFF_FFFF);

    // Backlog every destination at every ingress once ing_ready has risen
    wait (ing_ready === '1);
    $display("reset_sim: ing_ready high at cycle %0d", cycle);
    for (int destination = 0; destination < 64; destination++) begin
      @(negedge clk);
      ing_valid = '1;
      ing_set = '1;
      ing_dest = {64{6'(destination)}};
    end
    @(negedge clk);
    ing_valid = '0;
    $display("reset_sim: every ingress backlogged to every destination by cycle %0d", cycle);

    // Read a register, an unlisted address and the status
    apb_read(ID_ADDRESS, ID_VALUE, 1'b0, 1'b1);
    apb_read(UNLISTED_ADDRESS, 32'd0, 1'b1, 1'b1);
    apb_read(STATUS_ADDRESS, 32'd0, 1'b0, 1'b1);

    // Each table entry at reset gives a credit of interval 127, so every
    // ingress and destination pair must have been granted by the end.
    while (cycle < RUN_CYCLES) @(negedge clk);
    for (int destination = 0; destination < 64; destination++) begin
      if (granted[destination] != '1) begin
        if (errors < 20) begin
          $display("reset_sim: destination %0d granted to ingresses %h only", destination, granted[destination]);
        end
        errors++;
      end
    end
    $display("reset_sim: %0d grants, first grant of destination 0 at cycle %0d, of destination 63 at cycle %0d",
             grants, first_grant[0], first_grant[63]);
    $display("reset_sim: %0d clk cycles with an unknown core output, %0d pclk cycles with an unknown APB output", unknown_clk, unknown_pclk);
    if (unknown_clk != 0 || unknown_pclk != 0 || errors != 0 || grants == 0) begin
      $display("reset_sim: FAIL");
      $fatal(1);
    end
    $display("reset_sim: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2.0 * CLK_HALF * (RUN_CYCLES + 2000));
    $display("reset_sim: FAIL, watchdog");
    $fatal(1);
  end

endmodule
