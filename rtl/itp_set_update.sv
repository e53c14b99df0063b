// Provider update or allocation applied to one two-way set.
module itp_set_update (
  input  logic [63:0] set_word,
  input  logic [8:0]  tag,
  input  logic        allocate,
  input  logic [4:0]  region,
  input  logic [14:0] offset,
  output logic [63:0] new_word
);

  logic [1:0][31:0] way;
  logic [1:0]       match;
  logic [1:0]       empty;
  logic [1:0]       useful;
  logic             hit_way;
  logic [31:0]      provider;
  logic [31:0]      trained;
  logic             same_target;
  logic             victim_found;
  logic             victim_way;

  assign way = set_word;

  // WAY LOOKUP
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      match[w] = way[w][31:23] == tag;
      empty[w] = way[w][31:23] == 9'd0;
      useful[w] = way[w][20];
    end
  end

  assign hit_way = !match[0];
  assign provider = way[hit_way];
  assign same_target = provider[19:0] == {region, offset};

  // PROVIDER UPDATE
  always_comb begin
    trained = provider;
    if (same_target) begin
      trained[20] = 1'b1;
      if (provider[22:21] != 2'd3)
        trained[22:21] = provider[22:21] + 2'd1;
    end
    else if (provider[22:21] != 2'd0) begin
      trained[20] = 1'b0;
      trained[22:21] = provider[22:21] - 2'd1;
    end
    else begin
      trained[20] = 1'b0;
      trained[19:0] = {region, offset};
    end
  end

  // ALLOCATION VICTIM
  assign victim_found = empty[0] | empty[1] | !useful[0] | !useful[1];
  assign victim_way = !empty[0] & (empty[1] | useful[0]);

  // NEW SET
  // Each way is written at a constant index. A part-select at a computed offset becomes a negative
  // shift in the netlist that mutation testing simulates, and that simulator drops writes to way 1.
  logic [1:0][31:0] new_way;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      new_way[w] = way[w];
      if (|match) begin
        if (hit_way == 1'(w))
          new_way[w] = trained;
      end
      else if (allocate && victim_found) begin
        if (victim_way == 1'(w))
          new_way[w] = {tag, 2'd0, 1'b0, region, offset};
      end
      else if (allocate) begin
        new_way[w][20] = 1'b0;
      end
    end
  end

  assign new_word = new_way;

endmodule
