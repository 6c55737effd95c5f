module tb_heap_model;

  // Placement of entries in the queue partition's heap, by the insert and
  // replace rules of the queue document. A key is an entry's place in the
  // port's order, smaller keys earlier. Timing, the sorter and the
  // interlocks are not modelled.
  localparam int NODES = 1023;
  localparam int LEVELS = 10;
  localparam int OPERATIONS = 1024;

  // children of level-10 nodes stay empty, so the walks need no bound test
  int key [2 * NODES + 2];
  int count [2 * NODES + 2];

  // node of the hole at each level, for every replace, 0 below its end
  int path [OPERATIONS][LEVELS + 1];
  int replaces;

  function automatic void clear();
    for (int n = 0; n < 2 * NODES + 2; n++) begin
      key[n] = 0;
      count[n] = 0;
    end
    for (int i = 0; i < OPERATIONS; i++) begin
      for (int level = 0; level <= LEVELS; level++) begin
        path[i][level] = 0;
      end
    end
    replaces = 0;
  endfunction

  function automatic int level_of(input int node);
    int level;
    level = 0;
    while (node > 0) begin
      node = node >> 1;
      level++;
    end
    return level;
  endfunction

  // Rank of a node in a pre-order walk of the full heap: a step to a left
  // child passes the node itself, a step to a right child also the whole
  // left subtree.
  function automatic int preorder_rank(input int node);
    int rank;
    int level;
    level = level_of(node);
    rank = 0;
    for (int step = 1; step < level; step++) begin
      rank += 1;
      if (node[level - 1 - step]) begin
        rank += (1 << (LEVELS - step)) - 1;
      end
    end
    return rank;
  endfunction

  // insert, returning the node where it ends
  function automatic int insert(input int value);
    int node;
    int carried;
    int swap;
    node = 1;
    carried = value;
    while (count[node] > 0) begin
      count[node]++;
      if (carried < key[node]) begin
        swap = key[node];
        key[node] = carried;
        carried = swap;
      end
      node = count[2 * node] <= count[2 * node + 1] ? 2 * node : 2 * node + 1;
    end
    key[node] = carried;
    count[node] = 1;
    return node;
  endfunction

  // replace, returning the root that leaves for the sorter
  function automatic int replace(input int value);
    int root;
    int node;
    int chosen;
    root = key[1];
    node = 1;
    path[replaces][1] = 1;
    forever begin
      chosen = 0;
      if (count[2 * node] > 0) begin
        chosen = 2 * node;
      end
      if (count[2 * node + 1] > 0 && (chosen == 0 || key[2 * node + 1] < key[chosen])) begin
        chosen = 2 * node + 1;
      end
      if (chosen == 0 || value < key[chosen]) begin
        break;
      end
      key[node] = key[chosen];
      node = chosen;
      path[replaces][level_of(node)] = node;
    end
    key[node] = value;
    replaces++;
    return root;
  endfunction

  // replaces a and b read the same pair of children at this level
  function automatic logic same_pair(input int a, input int b, input int level);
    return path[a][level - 1] != 0 && path[a][level - 1] == path[b][level - 1];
  endfunction

endmodule
