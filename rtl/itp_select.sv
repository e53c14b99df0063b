// Merge stage: provider and alternate select over the eight table results, region expansion.
module itp_select (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pred_enable,
  input  logic [1:0]            lookup_valid,      // edge 1 capture
  input  logic [7:0][1:0]       table_hit,
  input  logic [7:0][1:0]       table_skip,
  input  logic [7:0][1:0]       table_conf0,
  input  logic [7:0][1:0]       table_conf1,
  input  logic [7:0][4:0]       table_region0,
  input  logic [7:0][4:0]       table_region1,
  input  logic [7:0][14:0]      table_offset0,
  input  logic [7:0][14:0]      table_offset1,
  input  logic [31:0][31:0]     region_upper,
  output logic [1:0]            pred_valid,
  output logic [46:0]           pred_target0,
  output logic [46:0]           pred_target1,
  output logic [11:0]           pred_meta0,
  output logic [11:0]           pred_meta1
);

  // VALID PIPELINE
  // Edges 2 to 4 run inside the partitions, so the top only carries the valid bits across them.
  logic [1:0] valid_edge2;
  logic [1:0] valid_edge3;
  logic [1:0] valid_edge4;
  logic [1:0] valid_edge5;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_edge2 <= 2'b00;
      valid_edge3 <= 2'b00;
      valid_edge4 <= 2'b00;
      valid_edge5 <= 2'b00;
    end else begin
      valid_edge2 <= lookup_valid;
      valid_edge3 <= valid_edge2;
      valid_edge4 <= valid_edge3;
      valid_edge5 <= valid_edge4;
    end
  end

  // EDGE 5 RESULT CAPTURE
  logic [1:0][7:0]       hit;
  logic [1:0][7:0]       skip;
  logic [1:0][7:0][1:0]  conf;
  logic [1:0][7:0][4:0]  region;
  logic [1:0][7:0][14:0] offset;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      hit[0][t] <= table_hit[t][0];
      hit[1][t] <= table_hit[t][1];
      skip[0][t] <= table_skip[t][0];
      skip[1][t] <= table_skip[t][1];
      conf[0][t] <= table_conf0[t];
      conf[1][t] <= table_conf1[t];
      region[0][t] <= table_region0[t];
      region[1][t] <= table_region1[t];
      offset[0][t] <= table_offset0[t];
      offset[1][t] <= table_offset1[t];
    end
  end

  // PROVIDER AND ALTERNATE
  logic [1:0][7:0]  provider_onehot;
  logic [1:0][7:0]  alternate_onehot;
  logic [1:0][7:0]  lesser_hit;
  logic [1:0]       any_hit;
  logic [1:0][2:0]  provider;
  logic [1:0]       use_alternate;
  logic [1:0][4:0]  provider_region;
  logic [1:0][4:0]  alternate_region;
  logic [1:0][14:0] provider_offset;
  logic [1:0][14:0] alternate_offset;
  logic [1:0][4:0]  chosen_region;
  logic [1:0][14:0] chosen_offset;
  logic [1:0][31:0] chosen_upper;
  logic [1:0]       show;
  logic [1:0]       predict;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 8; t++) begin
        provider_onehot[p][t] = hit[p][t] & ((hit[p] & (8'hfe << t)) == 8'h00);
      end

      lesser_hit[p] = hit[p] & ~provider_onehot[p];

      for (int t = 0; t < 8; t++) begin
        alternate_onehot[p][t] = lesser_hit[p][t] & ((lesser_hit[p] & (8'hfe << t)) == 8'h00);
      end

      any_hit[p] = |hit[p];

      provider[p] = 3'd0;
      provider_region[p] = 5'd0;
      provider_offset[p] = 15'd0;
      alternate_region[p] = 5'd0;
      alternate_offset[p] = 15'd0;
      use_alternate[p] = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (provider_onehot[p][t]) begin
          provider[p] = provider[p] | 3'(t);
          provider_region[p] = provider_region[p] | region[p][t];
          provider_offset[p] = provider_offset[p] | offset[p][t];
          use_alternate[p] = use_alternate[p] | (conf[p][t] == 2'd0);
        end
        if (alternate_onehot[p][t]) begin
          alternate_region[p] = alternate_region[p] | region[p][t];
          alternate_offset[p] = alternate_offset[p] | offset[p][t];
        end
      end

      // Weak provider: its confidence is 0 and a shorter table also hit.
      use_alternate[p] = use_alternate[p] & (|alternate_onehot[p]);

      chosen_region[p] = use_alternate[p] ? alternate_region[p] : provider_region[p];
      chosen_offset[p] = use_alternate[p] ? alternate_offset[p] : provider_offset[p];
      chosen_upper[p] = region_upper[chosen_region[p]];

      show[p] = valid_edge5[p] & pred_enable;
      predict[p] = show[p] & any_hit[p];
    end
  end

  // EDGE 6 PREDICTION REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pred_valid <= 2'b00;
      pred_target0 <= 47'd0;
      pred_target1 <= 47'd0;
      pred_meta0 <= 12'd0;
      pred_meta1 <= 12'd0;
    end else begin
      pred_valid <= predict;
      pred_target0 <= predict[0] ? {chosen_upper[0], chosen_offset[0]} : 47'd0;
      pred_target1 <= predict[1] ? {chosen_upper[1], chosen_offset[1]} : 47'd0;
      pred_meta0 <= show[0] ? {skip[0], any_hit[0], provider[0]} : 12'd0;
      pred_meta1 <= show[1] ? {skip[1], any_hit[1], provider[1]} : 12'd0;
    end
  end

endmodule
