// Tree LRU victim choice that prefers invalid ways and skips locked ways, and the tree update.
module dir_plru (
  // victim choice, L stage
  input  logic [14:0] tree,
  input  logic [15:0] valid,          // way state is not I
  input  logic [15:0] locked,         // registered in R
  output logic [15:0] victim_onehot,
  output logic [3:0]  victim_way,
  output logic        victim_found,   // at least one way is not locked

  // tree update, W stage
  input  logic [14:0] update_tree,
  input  logic [3:0]  update_way,
  output logic [14:0] updated_tree
);

  // SUBTREE LOCKS
  // Node n covers ways [first(n), first(n) + size(n)); both halves come from the R-stage register.
  logic [14:0] lower_locked;
  logic [14:0] upper_locked;
  logic [14:0] go_upper;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int position = 0; position < (1 << level); position++) begin
        logic [3:0] node;
        int half;
        int base;
        node = 4'((1 << level) - 1 + position);
        half = 8 >> level;
        base = position * 2 * half;
        lower_locked[node] = 1'b1;
        upper_locked[node] = 1'b1;
        for (int way = 0; way < half; way++) begin
          lower_locked[node] = lower_locked[node] & locked[base + way];
          upper_locked[node] = upper_locked[node] & locked[base + half + way];
        end
      end
    end
  end

  // NODE DECISIONS
  // Each node follows its bit unless the named subtree is fully locked.
  always_comb begin
    for (int node = 0; node < 15; node++) begin
      go_upper[node] = (tree[node] & ~upper_locked[node]) | (~tree[node] & lower_locked[node]);
    end
  end

  // WALK AS A ONE-HOT LEAF
  logic [15:0] walk_onehot;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      logic on_path;
      on_path = 1'b1;
      for (int level = 0; level < 4; level++) begin
        logic [3:0] node;
        logic direction;
        node = 4'((1 << level) - 1 + (way >> (4 - level)));
        direction = ((way >> (3 - level)) % 2) == 1;
        on_path = on_path & (go_upper[node] == direction);
      end
      walk_onehot[way] = on_path;
    end
  end

  // INVALID WAY FIRST
  logic [15:0] free_ways;
  logic [15:0] free_first;
  logic        free_any;

  assign free_ways = ~valid & ~locked;
  assign free_any = |free_ways;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int way = 0; way < 16; way++) begin
      free_first[way] = free_ways[way] & ~seen;
      seen = seen | free_ways[way];
    end
  end

  assign victim_onehot = free_any ? free_first : walk_onehot;
  assign victim_found = ~&locked;

  always_comb begin
    victim_way = 4'd0;
    for (int way = 0; way < 16; way++) begin
      victim_way = victim_way | ({4{victim_onehot[way]}} & 4'(way));
    end
  end

  // UPDATE TOWARD A WAY
  // Every node on the path points away from the way.
  always_comb begin
    updated_tree = update_tree;
    updated_tree[0] = ~update_way[3];
    updated_tree[1 + update_way[3]] = ~update_way[2];
    updated_tree[3 + update_way[3:2]] = ~update_way[1];
    updated_tree[7 + update_way[3:1]] = ~update_way[0];
  end

endmodule
