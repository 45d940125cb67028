// Egress credit scheduler top

module ecs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  ing_valid,
  input  logic [63:0]  ing_set,
  input  logic [383:0] ing_dest,
  output logic [63:0]  ing_ready,
  input  logic         fb_valid,
  input  logic [5:0]   fb_port,
  // Only the occupancy index fb_occupancy[7:5] is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   fb_occupancy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fb_mark,
  output logic [63:0]  grant_valid,
  output logic [383:0] grant_ingress,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_mode,
  // Chains 72 to 85 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [85:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [85:0]  scan_out
);

  logic              core_rst_n;
  logic              preset_n;
  logic              partition_rst_n;
  logic [7:0][63:0]  cand_valid;
  logic [7:0][191:0] cand_ingress;
  logic [7:0][63:0]  win;
  logic [63:0][7:0]  root_valid;
  logic [63:0][23:0] root_ingress;
  logic [63:0][7:0]  root_win;
  logic [63:0]       root_grant_valid;
  logic [63:0][5:0]  root_grant_ingress;
  logic              rate_valid;
  logic [5:0]        rate_dest;
  logic [6:0]        rate_value;
  logic              rate_refresh_valid;
  logic [5:0]        rate_refresh_dest;
  logic [6:0]        rate_refresh_value;
  logic              spine_valid;
  logic [5:0]        spine_dest;
  logic [6:0]        spine_value;
  logic              spine_refresh_valid;
  logic [5:0]        spine_refresh_dest;
  logic [6:0]        spine_refresh_value;
  logic              request;
  logic [9:0]        address;
  logic              write;
  logic [31:0]       write_data;
  logic              acknowledge_n;
  logic [31:0]       read_data;
  logic              error;
  logic [15:0]       base_write;
  logic [1:0]        occ_factor_write;
  logic              mark_factor_write;
  logic [3:0]        base_read_word;
  logic [31:0]       base_read_data;
  logic [63:0]       occ_factor;
  logic [7:0]        mark_factor;
  logic              mbist_start;
  logic [2:0]        mbist_select;
  logic [7:0]        mbist_done;
  logic [63:0]       mbist_result;
  logic [63:0]       dest_enable;

  // Synchronize both resets
  ecs_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  ecs_reset_sync u_preset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (preset_n)
  );

  // Pipeline the partitions' reset
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // Place the partitions
  for (genvar p = 0; p < 8; p++) begin : g_partition
    ecs_partition u_partition (
      .clk               (clk),
      .rst_n             (partition_rst_n),
      .ing_valid         (ing_valid[8*p +: 8]),
      .ing_set           (ing_set[8*p +: 8]),
      .ing_dest          (ing_dest[48*p +: 48]),
      .ing_ready         (ing_ready[8*p +: 8]),
      .cand_valid        (cand_valid[p]),
      .cand_ingress      (cand_ingress[p]),
      .win               (win[p]),
      .ivl_valid         (spine_valid),
      .ivl_dest          (spine_dest),
      .ivl_value         (spine_value),
      .ivl_refresh_valid (spine_refresh_valid),
      .ivl_refresh_dest  (spine_refresh_dest),
      .ivl_refresh_value (spine_refresh_value),
      .mbist_start       (mbist_start),
      .mbist_select      (mbist_select),
      .mbist_done        (mbist_done[p]),
      .mbist_result      (mbist_result[8*p +: 8]),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .mbist_mode        (mbist_mode),
      .scan_in           (scan_in[9*p +: 9]),
      .scan_out          (scan_out[9*p +: 9])
    );
  end

  // Tie off the top's own chains
  assign scan_out[85:72] = '0;

  // Arbitrate each destination between partitions
  for (genvar d = 0; d < 64; d++) begin : g_root
    for (genvar p = 0; p < 8; p++) begin : g_link
      assign root_valid[d][p] = cand_valid[p][d];
      assign root_ingress[d][3*p +: 3] = cand_ingress[p][3*d +: 3];
      assign win[p][d] = root_win[d][p];
    end

    ecs_root_arbiter u_root (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .enable        (dest_enable[d]),
      .cand_valid    (root_valid[d]),
      .cand_ingress  (root_ingress[d]),
      .grant_valid   (root_grant_valid[d]),
      .grant_ingress (root_grant_ingress[d]),
      .win           (root_win[d])
    );
  end

  // Drive the grant bus from the east end
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_valid <= '0;
      grant_ingress <= '0;
    end else begin
      grant_valid <= root_grant_valid;
      grant_ingress <= root_grant_ingress;
    end
  end

  // Rescale intervals from feedback
  ecs_rate_unit u_rate (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .fb_valid           (fb_valid),
    .fb_port            (fb_port),
    .fb_occupancy_index (fb_occupancy[7:5]),
    .fb_mark            (fb_mark),
    .write_data         (write_data),
    .base_write         (base_write),
    .occ_factor_write   (occ_factor_write),
    .mark_factor_write  (mark_factor_write),
    .base_read_word     (base_read_word),
    .base_read_data     (base_read_data),
    .occ_factor         (occ_factor),
    .mark_factor        (mark_factor),
    .ivl_valid          (rate_valid),
    .ivl_dest           (rate_dest),
    .ivl_value          (rate_value),
    .ivl_refresh_valid  (rate_refresh_valid),
    .ivl_refresh_dest   (rate_refresh_dest),
    .ivl_refresh_value  (rate_refresh_value)
  );

  // Carry both broadcast lanes along the spine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spine_valid <= 1'b0;
      spine_refresh_valid <= 1'b0;
    end else begin
      spine_valid <= rate_valid;
      spine_refresh_valid <= rate_refresh_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_dest <= rate_dest;
    spine_value <= rate_value;
    spine_refresh_dest <= rate_refresh_dest;
    spine_refresh_value <= rate_refresh_value;
  end

  // Bridge APB into the core registers
  ecs_apb_bridge u_apb (
    .pclk          (pclk),
    .preset_n      (preset_n),
    .core_rst_n    (core_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .address       (address),
    .write         (write),
    .write_data    (write_data),
    .acknowledge_n (acknowledge_n),
    .read_data     (read_data),
    .error         (error)
  );

  ecs_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .mbist_mode        (mbist_mode),
    .request           (request),
    .address           (address),
    .write             (write),
    .write_data        (write_data),
    .acknowledge_n     (acknowledge_n),
    .read_data         (read_data),
    .error             (error),
    .base_write        (base_write),
    .occ_factor_write  (occ_factor_write),
    .mark_factor_write (mark_factor_write),
    .base_read_word    (base_read_word),
    .base_read_data    (base_read_data),
    .occ_factor        (occ_factor),
    .mark_factor       (mark_factor),
    .mbist_start       (mbist_start),
    .mbist_select      (mbist_select),
    .mbist_done        (mbist_done),
    .mbist_result      (mbist_result),
    .dest_enable       (dest_enable)
  );

endmodule
