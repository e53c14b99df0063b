// Merge stage: provider and alternate select over the eight table results, region expansion.
module itp_select (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pred_enable,
  input  logic [7:0]            table_disable,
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
  // A disabled table's hit is masked as it is registered. Its skip bit is kept, because the skip bit
  // reports a bank conflict whether or not the table is enabled.
  logic [1:0][7:0]       hit;
  logic [1:0][7:0]       skip;
  logic [1:0][7:0][1:0]  conf;
  logic [1:0][7:0][4:0]  region;
  logic [1:0][7:0][14:0] offset;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      hit[0][t] <= table_hit[t][0] & ~table_disable[t];
      hit[1][t] <= table_hit[t][1] & ~table_disable[t];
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
  // The region table is read for the provider and the alternate at once, each through a one-hot
  // select built from decoded region indices, and the weak-provider choice comes last.
  logic [1:0][7:0]       provider_onehot;
  logic [1:0][7:0]       alternate_onehot;
  logic [1:0][7:0]       longer_hits;
  logic [1:0][7:0]       two_longer_hits;
  logic [1:0][7:0][31:0] region_decode;
  logic [1:0][31:0]      provider_region_onehot;
  logic [1:0][31:0]      alternate_region_onehot;
  logic [1:0]            any_hit;
  logic [1:0][2:0]       provider;
  logic [1:0]            use_alternate;
  logic [1:0][14:0]      provider_offset;
  logic [1:0][14:0]      alternate_offset;
  logic [1:0][31:0]      provider_upper;
  logic [1:0][31:0]      alternate_upper;
  logic [1:0][46:0]      target;
  logic [1:0]            show;
  logic [1:0][7:0][14:0] shown_offset;

  // A lookup that is invalid or not shown reads no region and no offset, so its target comes out 0
  // without a gate behind the select.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      show[p] = valid_edge5[p] & pred_enable;
      for (int t = 0; t < 8; t++) begin
        provider_onehot[p][t] = hit[p][t] & ((hit[p] & (8'hfe << t)) == 8'h00);
        shown_offset[p][t] = show[p] ? offset[p][t] : 15'd0;
        for (int r = 0; r < 32; r++) begin
          region_decode[p][t][r] = show[p] & (region[p][t] == 5'(r));
        end
      end

      // The alternate is the hit with exactly one longer hit, found without waiting for the provider.
      for (int t = 0; t < 8; t++) begin
        longer_hits[p][t] = 1'b0;
        two_longer_hits[p][t] = 1'b0;
        for (int u = t + 1; u < 8; u++) begin
          longer_hits[p][t] = longer_hits[p][t] | hit[p][u];
          for (int v = u + 1; v < 8; v++) begin
            two_longer_hits[p][t] = two_longer_hits[p][t] | (hit[p][u] & hit[p][v]);
          end
        end
        alternate_onehot[p][t] = hit[p][t] & longer_hits[p][t] & ~two_longer_hits[p][t];
      end

      any_hit[p] = |hit[p];

      provider[p] = 3'd0;
      provider_offset[p] = 15'd0;
      alternate_offset[p] = 15'd0;
      provider_region_onehot[p] = 32'd0;
      alternate_region_onehot[p] = 32'd0;
      use_alternate[p] = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (provider_onehot[p][t]) begin
          provider[p] = provider[p] | 3'(t);
          provider_offset[p] = provider_offset[p] | shown_offset[p][t];
          provider_region_onehot[p] = provider_region_onehot[p] | region_decode[p][t];
          use_alternate[p] = use_alternate[p] | (conf[p][t] == 2'd0);
        end
        if (alternate_onehot[p][t]) begin
          alternate_offset[p] = alternate_offset[p] | shown_offset[p][t];
          alternate_region_onehot[p] = alternate_region_onehot[p] | region_decode[p][t];
        end
      end

      provider_upper[p] = 32'd0;
      alternate_upper[p] = 32'd0;
      for (int r = 0; r < 32; r++) begin
        if (provider_region_onehot[p][r]) begin
          provider_upper[p] = provider_upper[p] | region_upper[r];
        end
        if (alternate_region_onehot[p][r]) begin
          alternate_upper[p] = alternate_upper[p] | region_upper[r];
        end
      end

      // Weak provider: its confidence is 0 and a shorter table also hit.
      use_alternate[p] = use_alternate[p] & (|alternate_onehot[p]);

      // With no hit both one-hot selects are empty, so the target is already 0.
      target[p] = use_alternate[p] ? {alternate_upper[p], alternate_offset[p]} : {provider_upper[p], provider_offset[p]};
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
      pred_valid <= show & any_hit;
      pred_target0 <= target[0];
      pred_target1 <= target[1];
      pred_meta0 <= show[0] ? {skip[0], any_hit[0], provider[0]} : 12'd0;
      pred_meta1 <= show[1] ? {skip[1], any_hit[1], provider[1]} : 12'd0;
    end
  end

endmodule
