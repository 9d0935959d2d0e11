// Seam window stimulus, its reference clusters and figures, and the correction property check.
package wsu_tb_model;

  // SEAM
  localparam int VERTICES = 4096;
  localparam int COLUMNS = 64;
  localparam int ROWS = 64;
  localparam int BEATS = 128;
  localparam int ROOTS = 256;
  localparam int LEFT = 0;
  localparam int RIGHT = 1;
  localparam int EDGE_E = 0;
  localparam int EDGE_N = 1;
  localparam int EDGE_L = 2;
  localparam int EDGE_R = 3;
  localparam int FACE_LOWER = 0;               // below round 0
  localparam int FACE_UPPER = 1;               // above round 63
  localparam int MAX_ROUNDS_RESET = 96;

  typedef struct packed {
    logic [11:0] vertex;
    logic [7:0] root;
    logic parity;
    logic boundary;
    logic [1:0] growth;
  } record_t;

  typedef struct {
    int row;
    int col;
    int length;
  } run_t;

  function automatic logic [63:0] record_slot(record_t record);
    return {1'b1, record.vertex, record.root, record.parity, record.boundary, record.growth, 39'd0};
  endfunction

  function automatic int vertex_of(int row, int col);
    return row * COLUMNS + col;
  endfunction

  // The lower face edge of (0, c) has no bit of its own and is corrected on the unused E bit of (c, 63).
  function automatic int face_vertex(int face, int col);
    return face == FACE_LOWER ? col : vertex_of(ROWS - 1, col);
  endfunction

  function automatic string vertex_name(int vertex);
    return $sformatf("v%0d (row %0d, col %0d)", vertex, vertex / COLUMNS, vertex % COLUMNS);
  endfunction

  class seam_window;

    // STIMULUS
    int number;
    int max_rounds = MAX_ROUNDS_RESET;
    bit close_first;                           // CTRL.CLOSE_FIRST sampled at the window's first beat
    int experiment_length;                     // EXPERIMENT.LENGTH sampled at the window's first beat
    int open_number = -1;                      // the unit's window number, -1 when not predicted
    bit face_closed[2];
    string label = "";
    record_t records[2][$];
    run_t runs[2][$];
    logic [255:0] beats[2][$];
    bit used[2][VERTICES];
    int root_order[2][$];

    // FIGURES
    int record_count;
    int ignored_count;
    int rounds;
    int cluster_count;
    int odd_count;
    int boundary_count;
    int link_count;
    bit stuck;
    bit round_limit;

    // CLUSTERS
    int parent[VERTICES];
    int size[VERTICES];
    bit cluster_parity[VERTICES];
    bit cluster_boundary[VERTICES];
    bit [1:0] edge_state[VERTICES][2];
    bit crossing[2][VERTICES];
    bit [7:0] crossing_root[2][VERTICES];
    bit seen[2][ROOTS];
    int mapped[2][ROOTS];
    bit charge[2][ROOTS];
    bit root_boundary[2][ROOTS];
    bit in_cluster[VERTICES];
    bit pending[VERTICES][2];
    bit counted[VERTICES];
    bit query[VERTICES];
    bit [1:0] face_state[2][COLUMNS];
    bit face_pending[2][COLUMNS];
    int face_edges;                            // full face edges at the end of growth
    int expected_rounds = -1;                  // rounds that the case is written for, -1 for none
    int expected_bits[$];                      // exact correction bits {vertex, edge} of a directed case

    // BENCH TIMING
    int epoch;
    int epoch_index;
    longint first_beat_cycle = -1;
    longint last_beat_cycle[2] = '{-1, -1};
    longint drain_cycle = -1;
    longint done_cycle = -1;
    bit drain_phase;
    bit opened;
    bit hold_last;
    bit holding[2];
    int skew;
    longint first_beat_at = -1;                // clk edge that is to take the first beat, -1 for any
    logic [11:0] write_address[$];             // register writes issued after the first beat
    logic [31:0] write_data[$];
    bit writes_done;
    bit check_open;                            // STATUS faces and WINDOW are read after the first beat
    bit open_checked;
    bit early_last;                            // the last beat goes out without waiting for earlier figures
    bit clear_sweep;                           // a status clear is aimed at the window's drain
    bit clear_pending;
    int set_index = -1;                        // index in its case file's set, -1 for a drawn window
    bit lead;                                  // played only to set up the window after it, not counted
    longint hold_from[2] = '{-1, -1};          // first cycle the side's ready last beat was held back
    longint held_cycles;                       // most cycles a last beat was held back for earlier figures

    function new(int number);
      this.number = number;
      for (int side = 0; side < 2; side++) begin
        for (int root = 0; root < ROOTS; root++) begin
          root_order[side].push_back(root);
        end
        root_order[side].shuffle();
      end
    endfunction

    function void add_write(logic [11:0] address, logic [31:0] data);
      write_address.push_back(address);
      write_data.push_back(data);
    endfunction

    function void set_faces(int window_number);
      open_number = window_number;
      face_closed[FACE_LOWER] = close_first && window_number == 1;
      face_closed[FACE_UPPER] = experiment_length != 0 && window_number == experiment_length;
    endfunction

    function void expect_bit(int row, int col, int edge_code);
      expected_bits.push_back(4 * vertex_of(row, col) + edge_code);
    endfunction

    // RECORDS
    function bit free_run(int side, int row, int col, int length);
      if (col + length > COLUMNS) return 0;
      for (int i = 0; i < length; i++) begin
        if (used[side][vertex_of(row, col + i)]) return 0;
      end
      return 1;
    endfunction

    function void add_record(int side, int vertex, int root, bit parity, bit boundary, int growth = 2);
      record_t record;
      if (used[side][vertex]) $fatal(1, "bench: window %s side %0d repeats %s", label, side, vertex_name(vertex));
      used[side][vertex] = 1;
      record.vertex = 12'(vertex);
      record.root = 8'(root);
      record.parity = parity;
      record.boundary = boundary;
      record.growth = 2'(growth);
      records[side].push_back(record);
    endfunction

    function void add_run(int side, int row, int col, int length, int root, bit parity, bit boundary, int growth = 2);
      run_t run;
      run.row = row;
      run.col = col;
      run.length = length;
      runs[side].push_back(run);
      for (int i = 0; i < length; i++) begin
        add_record(side, vertex_of(row, col + i), root, parity, boundary, growth);
      end
    endfunction

    function int next_root(int side);
      if (root_order[side].size() == 0) return -1;
      return root_order[side].pop_front();
    endfunction

    // Runs of one to six vertices along the cut, each vertex touched with probability 5% per side.
    function void fill_density(int start_permille = 15, int ignored_permille = 0, seam_window previous = null,
                               int reuse_permille = 0, int shuffle_permille = 0);
      int fresh_permille = start_permille;
      if (previous != null) fresh_permille = start_permille * (1000 - reuse_permille) / 1000;
      for (int side = 0; side < 2; side++) begin
        run_t planned[$];
        bit taken[VERTICES];
        foreach (taken[vertex]) taken[vertex] = 0;
        if (previous != null) begin
          foreach (previous.runs[side][k]) begin
            if ($urandom_range(999) < reuse_permille) planned.push_back(previous.runs[side][k]);
          end
        end
        foreach (planned[k]) begin
          for (int i = 0; i < planned[k].length; i++) taken[vertex_of(planned[k].row, planned[k].col + i)] = 1;
        end
        for (int row = 0; row < ROWS; row++) begin
          int col = 0;
          while (col < COLUMNS) begin
            if ($urandom_range(999) < fresh_permille) begin
              run_t run;
              bit clear = 1;
              run.row = row;
              run.col = col;
              run.length = $urandom_range(6, 1);
              if (col + run.length > COLUMNS) run.length = COLUMNS - col;
              for (int i = 0; i < run.length; i++) clear &= !taken[vertex_of(row, col + i)];
              if (clear) begin
                planned.push_back(run);
                for (int i = 0; i < run.length; i++) taken[vertex_of(row, col + i)] = 1;
              end
              col += run.length + 1;
            end else begin
              col++;
            end
          end
        end
        planned.shuffle();
        foreach (planned[k]) begin
          int root = next_root(side);
          bit parity = $urandom_range(1);
          bit boundary = $urandom_range(9) == 0;
          if (root < 0) break;
          runs[side].push_back(planned[k]);
          for (int i = 0; i < planned[k].length; i++) begin
            int growth = 2;
            if ($urandom_range(999) < ignored_permille) growth = $urandom_range(1);
            add_record(side, vertex_of(planned[k].row, planned[k].col + i), root, parity, boundary, growth);
          end
        end
        if ($urandom_range(999) < shuffle_permille) records[side].shuffle();
      end
    endfunction

    // Short windows: pairs of odd runs on both sides that overlap or stand one or two columns apart, even runs
    // and boundary runs, so that every cluster resolves within three rounds.
    function void fill_quick(int events);
      int placed = 0;
      int tries = 0;
      while (placed < events && tries < 50 * events) begin
        int row = $urandom_range(ROWS - 1);
        int col = $urandom_range(COLUMNS - 1);
        int length = $urandom_range(6, 1);
        int other_length = $urandom_range(6, 1);
        int kind = $urandom_range(9);
        int side = $urandom_range(1);
        int other_col = kind < 4 ? col + $urandom_range(length - 1) : col + length + $urandom_range(2, 1);
        tries++;
        if (kind < 7) begin
          if (!free_run(LEFT, row, col, length) || !free_run(RIGHT, row, other_col, other_length)) continue;
          add_run(LEFT, row, col, length, next_root(LEFT), 1, 0);
          add_run(RIGHT, row, other_col, other_length, next_root(RIGHT), 1, 0);
        end else begin
          if (!free_run(side, row, col, length)) continue;
          add_run(side, row, col, length, next_root(side), kind == 9, kind == 9 || $urandom_range(3) == 0);
        end
        placed++;
      end
      records[LEFT].shuffle();
    endfunction

    // Same vertices, parities and root numbers as an earlier window, with the root numbers dealt to other runs.
    function void fill_reused(seam_window previous);
      for (int side = 0; side < 2; side++) begin
        int roots[$];
        foreach (previous.runs[side][k]) roots.push_back(first_record(previous, side, k).root);
        roots.shuffle();
        foreach (previous.runs[side][k]) begin
          run_t run = previous.runs[side][k];
          record_t first = first_record(previous, side, k);
          add_run(side, run.row, run.col, run.length, roots[k], first.parity, first.boundary);
        end
      end
    endfunction

    // Same records in the same order, so the copy runs through the unit in the same number of cycles.
    function void fill_copy(seam_window previous);
      for (int side = 0; side < 2; side++) begin
        runs[side] = previous.runs[side];
        foreach (previous.records[side][k]) begin
          record_t record = previous.records[side][k];
          add_record(side, record.vertex, record.root, record.parity, record.boundary, record.growth);
        end
      end
    endfunction

    static function record_t first_record(seam_window window, int side, int index);
      int vertex = vertex_of(window.runs[side][index].row, window.runs[side][index].col);
      foreach (window.records[side][k]) begin
        if (window.records[side][k].vertex == vertex) return window.records[side][k];
      end
      return '0;
    endfunction

    // BEATS
    function void pack(int side, int empty_slot_permille);
      logic [63:0] slots[$];
      beats[side].delete();
      foreach (records[side][k]) begin
        while ($urandom_range(999) < empty_slot_permille) slots.push_back('0);
        slots.push_back(record_slot(records[side][k]));
      end
      if (slots.size() == 0) slots.push_back('0);
      while (slots.size() % 4 != 0) slots.push_back('0);
      for (int k = 0; k < slots.size(); k += 4) begin
        beats[side].push_back({slots[k + 3], slots[k + 2], slots[k + 1], slots[k]});
      end
    endfunction

    // UNION-FIND
    function int find(int vertex);
      int root = vertex;
      while (parent[root] != root) root = parent[root];
      while (parent[vertex] != root) begin
        int next = parent[vertex];
        parent[vertex] = root;
        vertex = next;
      end
      return root;
    endfunction

    function bit union_vertices(int a, int b);
      int root_a = find(a);
      int root_b = find(b);
      if (root_a == root_b) return 0;
      if (size[root_a] < size[root_b]) begin
        int swap = root_a;
        root_a = root_b;
        root_b = swap;
      end
      parent[root_b] = root_a;
      size[root_a] += size[root_b];
      cluster_parity[root_a] ^= cluster_parity[root_b];
      cluster_boundary[root_a] |= cluster_boundary[root_b];
      link_count++;
      return 1;
    endfunction

    function bit active(int vertex);
      int root = find(vertex);
      return cluster_parity[root] && !cluster_boundary[root];
    endfunction

    function bit grow_edge(int vertex, int edge_code);
      if (edge_state[vertex][edge_code] >= 2) return 0;
      edge_state[vertex][edge_code]++;
      if (edge_state[vertex][edge_code] == 2) pending[vertex][edge_code] = 1;
      return 1;
    endfunction

    // The face node never grows, so only the face vertex moves its face edge.
    function bit grow_face(int face, int col);
      if (face_closed[face] || face_state[face][col] >= 2) return 0;
      face_state[face][col]++;
      if (face_state[face][col] == 2) face_pending[face][col] = 1;
      return 1;
    endfunction

    // MODEL
    function void resolve();
      record_count = 0;
      ignored_count = 0;
      link_count = 0;
      for (int vertex = 0; vertex < VERTICES; vertex++) begin
        parent[vertex] = vertex;
        size[vertex] = 1;
        cluster_parity[vertex] = 0;
        cluster_boundary[vertex] = 0;
        edge_state[vertex][0] = 0;
        edge_state[vertex][1] = 0;
        crossing[0][vertex] = 0;
        crossing[1][vertex] = 0;
        in_cluster[vertex] = 0;
        pending[vertex][0] = 0;
        pending[vertex][1] = 0;
        counted[vertex] = 0;
      end
      for (int side = 0; side < 2; side++) begin
        for (int root = 0; root < ROOTS; root++) seen[side][root] = 0;
      end
      for (int face = 0; face < 2; face++) begin
        for (int col = 0; col < COLUMNS; col++) begin
          face_state[face][col] = 0;
          face_pending[face][col] = 0;
        end
      end

      // load
      for (int side = 0; side < 2; side++) begin
        foreach (records[side][k]) begin
          record_t record = records[side][k];
          int vertex = record.vertex;
          if (record.growth < 2) begin
            ignored_count++;
            continue;
          end
          record_count++;
          crossing[side][vertex] = 1;
          crossing_root[side][vertex] = record.root;
          if (!seen[side][record.root]) begin
            int root = find(vertex);
            seen[side][record.root] = 1;
            mapped[side][record.root] = vertex;
            charge[side][record.root] = record.parity;
            root_boundary[side][record.root] = record.boundary;
            cluster_parity[root] ^= record.parity;
            cluster_boundary[root] |= record.boundary;
          end else begin
            void'(union_vertices(vertex, mapped[side][record.root]));
          end
        end
      end

      // rounds
      rounds = 0;
      stuck = 0;
      round_limit = 0;
      begin
        int round_count = 0;
        forever begin
          int active_count = 0;
          bit grew = 0;
          for (int vertex = 0; vertex < VERTICES; vertex++) begin
            query[vertex] = active(vertex);
            active_count += query[vertex];
          end
          if (active_count == 0) break;
          if (round_count == max_rounds) begin
            round_limit = 1;
            break;
          end
          for (int vertex = 0; vertex < VERTICES; vertex++) begin
            int row = vertex / COLUMNS;
            int col = vertex % COLUMNS;
            if (!query[vertex]) continue;
            if (col < COLUMNS - 1) grew |= grow_edge(vertex, EDGE_E);
            if (row < ROWS - 1) grew |= grow_edge(vertex, EDGE_N);
            if (col > 0) grew |= grow_edge(vertex - 1, EDGE_E);
            if (row > 0) grew |= grow_edge(vertex - COLUMNS, EDGE_N);
            if (row == 0) grew |= grow_face(FACE_LOWER, col);
            if (row == ROWS - 1) grew |= grow_face(FACE_UPPER, col);
          end
          round_count++;
          if (!grew) begin
            stuck = 1;
            break;
          end
          for (int vertex = 0; vertex < VERTICES; vertex++) begin
            for (int edge_code = 0; edge_code < 2; edge_code++) begin
              if (!pending[vertex][edge_code]) continue;
              pending[vertex][edge_code] = 0;
              if (union_vertices(vertex, vertex + (edge_code == EDGE_E ? 1 : COLUMNS))) edge_state[vertex][edge_code] = 3;
            end
          end

          // a full face edge is a forest edge to a boundary node of its own
          for (int face = 0; face < 2; face++) begin
            for (int col = 0; col < COLUMNS; col++) begin
              if (!face_pending[face][col]) continue;
              face_pending[face][col] = 0;
              face_state[face][col] = 3;
              cluster_boundary[find(face_vertex(face, col))] = 1;
            end
          end
        end
        rounds = round_count;
      end

      // figures
      cluster_count = 0;
      odd_count = 0;
      boundary_count = 0;
      for (int vertex = 0; vertex < VERTICES; vertex++) begin
        int root;
        if (!crossing[0][vertex] && !crossing[1][vertex] && size[find(vertex)] == 1) continue;
        root = find(vertex);
        if (counted[root]) continue;
        counted[root] = 1;
        cluster_count++;
        if (cluster_parity[root] && !cluster_boundary[root]) odd_count++;
        if (cluster_boundary[root]) boundary_count++;
      end
      for (int vertex = 0; vertex < VERTICES; vertex++) in_cluster[vertex] = counted[find(vertex)];
      face_edges = 0;
      for (int face = 0; face < 2; face++) begin
        for (int col = 0; col < COLUMNS; col++) face_edges += face_state[face][col] >= 2;
      end
    endfunction

    function bit resolved(int vertex);
      int root = find(vertex);
      return !(cluster_parity[root] && !cluster_boundary[root]);
    endfunction

    function int root_count(int side);
      int count = 0;
      for (int root = 0; root < ROOTS; root++) count += seen[side][root];
      return count;
    endfunction

    function string summary();
      string text = $sformatf("records %0d, ignored %0d, rounds %0d, clusters %0d, odd %0d, boundary %0d, links %0d",
                              record_count, ignored_count, rounds, cluster_count, odd_count, boundary_count, link_count);
      if (face_edges > 0) text = {text, $sformatf(", %0d full face edges", face_edges)};
      if (face_closed[FACE_LOWER]) text = {text, ", lower face closed"};
      if (face_closed[FACE_UPPER]) text = {text, ", upper face closed"};
      if (stuck) text = {text, ", stuck"};
      if (round_limit) text = {text, ", round limit"};
      return text;
    endfunction

    // CORRECTION PROPERTY
    // Every set bit must lie on a full in-plane edge, on a full face edge or on a crossing edge of a vertex that
    // has a record on that side. A face edge's far end is a boundary node, so it has no syndrome to meet.
    // Syndromes are checked for resolved clusters only, since an odd cluster left by an error has no valid
    // correction.
    function int check_corrections(ref logic [127:0] data[BEATS], ref string messages[$]);
      int errors = 0;
      bit vertex_syndrome[VERTICES];
      bit root_syndrome[2][ROOTS];
      for (int vertex = 0; vertex < VERTICES; vertex++) begin
        int row = vertex / COLUMNS;
        int col = vertex % COLUMNS;
        for (int edge_code = 0; edge_code < 4; edge_code++) begin
          string problem = "";
          if (!data[vertex / 32][4 * (vertex % 32) + edge_code]) continue;
          case (edge_code)
            EDGE_E: begin
              if (col == COLUMNS - 1) begin
                if (face_state[FACE_LOWER][row] < 2) problem = $sformatf("E bit of the last column on the lower face edge of (0, %0d) in state %0d", row, face_state[FACE_LOWER][row]);
                else begin
                  int face_end = face_vertex(FACE_LOWER, row);
                  vertex_syndrome[face_end] ^= 1;
                end
              end else if (edge_state[vertex][EDGE_E] < 2) problem = $sformatf("E bit on an edge in state %0d", edge_state[vertex][EDGE_E]);
              else begin
                vertex_syndrome[vertex] ^= 1;
                vertex_syndrome[vertex + 1] ^= 1;
              end
            end
            EDGE_N: begin
              if (row == ROWS - 1) begin
                if (face_state[FACE_UPPER][col] < 2) problem = $sformatf("N bit of the last row on an upper face edge in state %0d", face_state[FACE_UPPER][col]);
                else vertex_syndrome[vertex] ^= 1;
              end else if (edge_state[vertex][EDGE_N] < 2) problem = $sformatf("N bit on an edge in state %0d", edge_state[vertex][EDGE_N]);
              else begin
                vertex_syndrome[vertex] ^= 1;
                vertex_syndrome[vertex + COLUMNS] ^= 1;
              end
            end
            default: begin
              int side = edge_code - EDGE_L;
              string name = side == LEFT ? "L" : "R";
              if (!crossing[side][vertex]) problem = $sformatf("%s bit on a vertex without a record of that side", name);
              else begin
                vertex_syndrome[vertex] ^= 1;
                root_syndrome[side][crossing_root[side][vertex]] ^= 1;
              end
            end
          endcase
          if (problem != "") begin
            errors++;
            messages.push_back($sformatf("%s at %s (beat %0d, bit %0d)", problem, vertex_name(vertex), vertex / 32, 4 * (vertex % 32) + edge_code));
          end
        end
      end
      for (int vertex = 0; vertex < VERTICES; vertex++) begin
        if (!vertex_syndrome[vertex]) continue;
        if (in_cluster[vertex] && !resolved(vertex)) continue;
        errors++;
        messages.push_back($sformatf("syndrome 1 at seam %s", vertex_name(vertex)));
      end
      for (int side = 0; side < 2; side++) begin
        for (int root = 0; root < ROOTS; root++) begin
          if (!seen[side][root] || root_boundary[side][root] || !resolved(mapped[side][root])) continue;
          if (root_syndrome[side][root] != charge[side][root]) begin
            string name = "right";
            if (side == LEFT) name = "left";
            errors++;
            messages.push_back($sformatf("%s root %0d (first vertex %s) has syndrome %0d against charge %0d",
                                         name, root, vertex_name(mapped[side][root]),
                                         root_syndrome[side][root], charge[side][root]));
          end
        end
      end
      return errors;
    endfunction

    // A directed case whose forest and release order leave one outcome also names its bits.
    function int check_expected_bits(ref logic [127:0] data[BEATS], ref string messages[$]);
      int errors = 0;
      bit wanted[VERTICES * 4];
      if (expected_bits.size() == 0) return 0;
      foreach (expected_bits[k]) wanted[expected_bits[k]] = 1;
      for (int bit_index = 0; bit_index < VERTICES * 4; bit_index++) begin
        bit got = data[bit_index / 128][bit_index % 128];
        if (got == wanted[bit_index]) continue;
        errors++;
        messages.push_back($sformatf("bit %0d of %s is %0d, the case expects %0d", bit_index % 4, vertex_name(bit_index / 4), got, wanted[bit_index]));
      end
      return errors;
    endfunction

  endclass

endpackage
