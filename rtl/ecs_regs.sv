// Core configuration registers

module ecs_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_mode,
  input  logic        request,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        acknowledge_n,
  output logic [31:0] read_data,
  output logic        error,
  output logic [15:0] base_write,
  output logic [1:0]  occ_factor_write,
  output logic        mark_factor_write,
  output logic [3:0]  base_read_word,
  input  logic [31:0] base_read_data,
  input  logic [63:0] occ_factor,
  input  logic [7:0]  mark_factor,
  output logic        mbist_start,
  output logic [2:0]  mbist_select,
  input  logic [7:0]  mbist_done,
  input  logic [63:0] mbist_result,
  output logic [63:0] dest_enable
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_MBIST_SELECT = 10'h003;
  localparam logic [9:0] ADDRESS_MBIST_RESULT_LO = 10'h004;
  localparam logic [9:0] ADDRESS_MBIST_RESULT_HI = 10'h005;
  localparam logic [9:0] ADDRESS_OCC_FACTOR_LO = 10'h008;
  localparam logic [9:0] ADDRESS_OCC_FACTOR_HI = 10'h009;
  localparam logic [9:0] ADDRESS_MARK_FACTOR = 10'h00A;
  localparam logic [9:0] ADDRESS_DEST_ENABLE_LO = 10'h00C;
  localparam logic [9:0] ADDRESS_DEST_ENABLE_HI = 10'h00D;
  localparam logic [5:0] ADDRESS_BASE_PAGE = 6'h04;
  localparam logic [31:0] DESIGN_ID = 32'h0EC5_0110;

  logic        request_seen;
  logic        running;
  logic        start;
  logic        perform;
  logic        mapped;
  logic        base_page;
  logic [31:0] register_value;
  logic [7:0]  mbist_done_held;
  logic [63:0] mbist_result_held;
  logic        dest_enable_lo_write;
  logic        dest_enable_hi_write;
  logic        dest_enable_lo_clk;
  logic        dest_enable_hi_clk;

  // Synchronize the request. This synchronizer has no reset, so that a request
  // held across a core reset is seen in the first cycle out of it.
  ecs_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Mark the cycles after the first one out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Refuse a request that is already up in the first cycle
  assign start = request_seen & acknowledge_n;
  assign perform = start & running;

  // Decode the address and select read data
  assign base_page = address[9:4] == ADDRESS_BASE_PAGE;
  assign base_read_word = address[3:0];

  always_comb begin
    mapped = 1'b1;
    register_value = '0;
    case (address)
      ADDRESS_ID:              register_value = DESIGN_ID;
      ADDRESS_CTRL:            register_value = '0;
      ADDRESS_STATUS:          register_value = {30'd0, mbist_mode, &mbist_done_held};
      ADDRESS_MBIST_SELECT:    register_value = {29'd0, mbist_select};
      ADDRESS_MBIST_RESULT_LO: register_value = mbist_result_held[31:0];
      ADDRESS_MBIST_RESULT_HI: register_value = mbist_result_held[63:32];
      ADDRESS_OCC_FACTOR_LO:   register_value = occ_factor[31:0];
      ADDRESS_OCC_FACTOR_HI:   register_value = occ_factor[63:32];
      ADDRESS_MARK_FACTOR:     register_value = {24'd0, mark_factor};
      ADDRESS_DEST_ENABLE_LO:  register_value = dest_enable[31:0];
      ADDRESS_DEST_ENABLE_HI:  register_value = dest_enable[63:32];
      default:                 mapped = base_page;
    endcase
    if (base_page) begin
      register_value = base_read_data;
    end
  end

  // Answer the request and hold the answer until it drops. The acknowledge is
  // kept active low because the bridge's synchronizer resets to 0, which must
  // read as an acknowledge that is still up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_n <= 1'b1;
    end else if (start) begin
      acknowledge_n <= 1'b0;
    end else if (!request_seen) begin
      acknowledge_n <= 1'b1;
    end
  end

  // Set the error flag in reset and leave the read data alone. The bridge can
  // still be collecting an answer whose acknowledge the reset has just cleared,
  // so that access ends with an error, and only this one bit changes under it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b1;
    end else if (start) begin
      error <= ~running | ~mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & start) begin
      read_data <= (running & mapped & ~write) ? register_value : '0;
    end
  end

  // Strobe the rate unit's registers
  assign base_write = (perform & write & base_page) ? 16'(1) << address[3:0] : '0;
  assign occ_factor_write[0] = perform & write & (address == ADDRESS_OCC_FACTOR_LO);
  assign occ_factor_write[1] = perform & write & (address == ADDRESS_OCC_FACTOR_HI);
  assign mark_factor_write = perform & write & (address == ADDRESS_MARK_FACTOR);

  // Pulse the MBIST start and hold the select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= perform & write & (address == ADDRESS_CTRL) & write_data[0] & mbist_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_select <= '0;
    end else if (perform & write & (address == ADDRESS_MBIST_SELECT)) begin
      mbist_select <= write_data[2:0];
    end
  end

  // Hold the destination enables. Each word is clocked only when it is
  // written or in the core reset, which clears it; the APB reset leaves it.
  assign dest_enable_lo_write = perform & write & (address == ADDRESS_DEST_ENABLE_LO);
  assign dest_enable_hi_write = perform & write & (address == ADDRESS_DEST_ENABLE_HI);

  ecs_clock_gate u_dest_enable_lo_gate (
    .clk         (clk),
    .enable      (dest_enable_lo_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (dest_enable_lo_clk)
  );

  ecs_clock_gate u_dest_enable_hi_gate (
    .clk         (clk),
    .enable      (dest_enable_hi_write | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (dest_enable_hi_clk)
  );

  always_ff @(posedge dest_enable_lo_clk) begin
    if (!rst_n) begin
      dest_enable[31:0] <= '0;
    end else begin
      dest_enable[31:0] <= write_data;
    end
  end

  always_ff @(posedge dest_enable_hi_clk) begin
    if (!rst_n) begin
      dest_enable[63:32] <= '0;
    end else begin
      dest_enable[63:32] <= write_data;
    end
  end

  // Register the partitions' MBIST status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done_held <= '0;
      mbist_result_held <= '0;
    end else begin
      mbist_done_held <= mbist_done;
      mbist_result_held <= mbist_result;
    end
  end

endmodule
