// Root arbiter of one destination

module ecs_root_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic [7:0]  cand_valid,
  input  logic [23:0] cand_ingress,
  output logic        grant_valid,
  output logic [5:0]  grant_ingress,
  output logic [7:0]  win
);

  // Bit of the age matrix that orders partitions first < second
  function automatic int pair_index(int first, int second);
    return first * (15 - first) / 2 + second - first - 1;
  endfunction

  logic [7:0]       offer_valid;
  logic [23:0]      offer_ingress;
  logic [27:0]      age;
  logic [27:0]      age_next;
  logic [7:0][7:0]  ahead;
  logic [7:0]       choice;
  logic [2:0]       choice_partition;
  logic [2:0]       choice_ingress;
  logic             age_enable;
  logic             age_clk;

  // Register candidates. A disabled destination registers no offer, as if
  // no partition offered, so that nothing is granted and the age matrix holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
    end else begin
      offer_valid <= cand_valid & {8{enable}};
    end
  end

  always_ff @(posedge clk) begin
    offer_ingress <= cand_ingress;
  end

  // Expand the age matrix: ahead[p][k] is set when p was granted less recently than k
  for (genvar p = 0; p < 8; p++) begin : g_row
    for (genvar k = 0; k < 8; k++) begin : g_column
      if (p < k) begin : g_upper
        assign ahead[p][k] = age[pair_index(p, k)];
      end else if (p > k) begin : g_lower
        assign ahead[p][k] = ~age[pair_index(k, p)];
      end else begin : g_diagonal
        assign ahead[p][k] = 1'b1;
      end
    end
  end

  // Pick the valid offer that no other valid offer is ahead of
  for (genvar p = 0; p < 8; p++) begin : g_choice
    assign choice[p] = offer_valid[p] & ~|(offer_valid & ~ahead[p]);
  end

  // Encode the winner
  always_comb begin
    choice_partition = '0;
    choice_ingress = '0;
    for (int p = 0; p < 8; p++) begin
      choice_partition |= choice[p] ? 3'(p) : 3'd0;
      choice_ingress |= choice[p] ? offer_ingress[3*p +: 3] : 3'd0;
    end
  end

  // Move the winner behind every other partition
  for (genvar p = 0; p < 8; p++) begin : g_age_row
    for (genvar k = p + 1; k < 8; k++) begin : g_age_column
      assign age_next[pair_index(p, k)] = (age[pair_index(p, k)] & ~choice[p]) | choice[k];
    end
  end

  // Clock the age matrix only on a grant or in reset
  assign age_enable = |offer_valid | ~rst_n;

  ecs_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (age_enable),
    .test_enable (test_mode),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      age <= '1;
    end else begin
      age <= age_next;
    end
  end

  // Load grant and win
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_ingress <= '0;
      win <= '0;
    end else begin
      grant_valid <= |choice;
      grant_ingress <= {choice_partition, choice_ingress};
      win <= choice;
    end
  end

endmodule
