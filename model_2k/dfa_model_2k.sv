package dfa_model_2k;

  // SIZES
  localparam int CONTEXTS            = dfa_pkg::CONTEXTS;
  localparam int ENGINES             = 8;
  localparam int COLUMNS             = 4;
  localparam int STATE_BITS          = 11;
  localparam int STATES              = 1 << STATE_BITS;
  localparam int CLUSTER_SCAN_CHAINS = 8;

  localparam int DATA_BITS           = 128;
  localparam int TAG_BITS            = 48;
  localparam int RECORD_BITS         = 64;
  localparam int ENGINE_RECORD_BITS  = 56;
  localparam int CREDIT_BITS         = 32;

  localparam int POINTER_BITS        = 256;
  localparam int HALF_BITS           = 128;
  localparam int ENTRIES_PER_WORD    = 8;
  localparam int WORDS               = 512;  // interleaved range words
  localparam int SLOT_BITS           = 21;
  localparam int SLOTS_PER_WORD      = 6;
  localparam int SLOTS               = WORDS * SLOTS_PER_WORD;

  // LATENCIES
  localparam int WEST_TO_EAST        = 4;    // west port to the next cluster's sample
  localparam int WEST_TO_STORE       = 3;    // store write at t+3
  localparam int WEST_TO_ISSUE       = 4;    // byte 0 of an idle context
  localparam int LOOP_STAGES         = 8;
  localparam int WEST_TO_MATCH_REG   = 11;   // m = t+11 on an idle engine
  localparam int MATCH_REG_TO_PORT   = 5;    // from column 0, one edge less per column
  localparam int CREDIT_STAGES       = 3;    // east_credit to west_credit, other lanes
  localparam int RESET_LOW_EDGES     = 4;
  localparam int RESET_FIRST_EDGE    = 2;    // first transfer at the second high edge

  // TAG
  localparam int TAG_WRITE           = 47;
  localparam int TAG_LAST            = 46;
  localparam int TAG_FIRST           = 45;
  localparam int TAG_CLUSTER_HI      = 44;
  localparam int TAG_CLUSTER_LO      = 43;
  localparam int TAG_ENGINE_HI       = 42;
  localparam int TAG_ENGINE_LO       = 40;
  localparam int TAG_CONTEXT_HI      = 39;
  localparam int TAG_CONTEXT_LO      = 36;
  localparam int TAG_FLOW_HI         = 35;
  localparam int TAG_FLOW_LO         = 20;
  localparam int TAG_OFFSET_HI       = 19;
  localparam int TAG_OFFSET_LO       = 4;
  localparam int TAG_LASTBYTE_HI     = 3;
  localparam int TAG_LASTBYTE_LO     = 0;
  localparam int TAG_TABLE_HI        = 35;
  localparam int TAG_TABLE_LO        = 34;
  localparam int TAG_HALF            = 28;   // pointer word half, 1 for the high half
  localparam int TAG_WORD_HI         = 27;
  localparam int TAG_WORD_LO         = 20;

  localparam logic [1:0] TABLE_POINTER  = 2'd0;
  localparam logic [1:0] TABLE_EVEN     = 2'd1;
  localparam logic [1:0] TABLE_ODD      = 2'd2;
  localparam logic [1:0] TABLE_RESERVED = 2'd3;

  // POINTER ENTRY
  localparam int PTR_DEFAULT_LO      = 0;    // default state [10:0]
  localparam int PTR_ACCEPT          = 11;
  localparam int PTR_LENGTH_LO       = 12;   // [19:12]
  localparam int PTR_OFFSET_LO       = 20;   // [22:20]
  localparam int PTR_START_LO        = 23;   // [31:23]

  // RANGE SLOT
  localparam int SLOT_UPPER_LO       = 0;    // [7:0]
  localparam int SLOT_TARGET_LO      = 8;    // [18:8]
  localparam int SLOT_ACCEPT         = 19;
  localparam int SLOT_RESERVED       = 20;

  // RECORDS
  localparam int REC_KIND_HI         = 55;
  localparam int REC_KIND_LO         = 54;
  localparam int REC_CONTEXT_LO      = 50;
  localparam int REC_FLOW_LO         = 34;
  localparam int REC_OFFSET_LO       = 14;
  localparam int REC_STATE_LO        = 3;    // match target [13:3]
  localparam int REC_COUNT_LO        = 4;    // error drop count [13:4]
  localparam int REC_CODE_LO         = 0;    // error code [3:0]
  localparam int MREC_SEQUENCE_LO    = 59;
  localparam int MREC_CLUSTER_LO     = 57;
  localparam int MREC_ENGINE_LO      = 54;

  localparam logic [1:0] KIND_MATCH = 2'b01;
  localparam logic [1:0] KIND_ERROR = 2'b10;

  localparam logic [3:0] ERROR_CONTEXT_RANGE = 4'd1;
  localparam logic [3:0] ERROR_NO_SLOT       = 4'd2;
  localparam logic [3:0] ERROR_TABLE_CODE    = 4'd3;
  localparam logic [3:0] ERROR_HALF          = 4'd4;

  function automatic int column_of(input int engine);
    return engine % COLUMNS;
  endfunction

  function automatic int west_to_port(input int engine);
    return WEST_TO_MATCH_REG + MATCH_REG_TO_PORT - column_of(engine);
  endfunction

  // CREDIT ORDER
  // Engine of a column whose credit goes first when both engines of the
  // column offer one in the same cycle; last_engine is -1 after reset.
  function automatic int credit_first(input int column, input int last_engine);
    return (last_engine == column) ? column + COLUMNS : column;
  endfunction

  // PASS-THROUGH
  // East data and tag as the next cluster samples them at edge s, from the
  // west bus at edge s-4. A chunk that the ingress takes (rst_n high at the
  // edge before it) moves them, and so does any west bus value sampled
  // between two low edges of rst_n, since the pass registers load at every
  // edge of their reset. Otherwise they hold.
  class pass_model;
    localparam int DEPTH = 16;

    int                   edge_number [DEPTH];
    bit                   reset_low [DEPTH];
    logic                 west_valid [DEPTH];
    logic [DATA_BITS-1:0] west_data [DEPTH];
    logic [TAG_BITS-1:0]  west_tag [DEPTH];
    bit                   held_known;
    logic [DATA_BITS-1:0] held_data;
    logic [TAG_BITS-1:0]  held_tag;

    function new();
      foreach (edge_number[i])
        edge_number[i] = -1;
      held_known = 1'b0;
      held_data = '0;
      held_tag = '0;
    endfunction

    function void west(input int at_edge, input bit low, input logic valid,
                       input logic [DATA_BITS-1:0] data, input logic [TAG_BITS-1:0] tag);
      int slot;
      slot = at_edge % DEPTH;
      edge_number[slot] = at_edge;
      reset_low[slot] = low;
      west_valid[slot] = valid;
      west_data[slot] = data;
      west_tag[slot] = tag;
    endfunction

    function bit seen(input int at_edge);
      return at_edge >= 0 && edge_number[at_edge % DEPTH] == at_edge;
    endfunction

    // Call once for every edge, in order; returns 0 while the value is unknown.
    function bit east(input int at_edge, output logic [DATA_BITS-1:0] data,
                      output logic [TAG_BITS-1:0] tag);
      int  sampled;
      bit  taken;
      bit  flushed;
      sampled = at_edge - WEST_TO_EAST;
      taken = 1'b0;
      flushed = 1'b0;
      if (seen(sampled) && seen(sampled - 1))
        taken = west_valid[sampled % DEPTH] === 1'b1 && !reset_low[(sampled - 1) % DEPTH];
      if (seen(sampled - 1) && seen(sampled + 1))
        flushed = reset_low[(sampled - 1) % DEPTH] && reset_low[(sampled + 1) % DEPTH];
      if (taken || flushed) begin
        held_known = 1'b1;
        held_data = west_data[sampled % DEPTH];
        held_tag = west_tag[sampled % DEPTH];
      end
      data = held_data;
      tag = held_tag;
      return held_known;
    endfunction
  endclass

  // RANDOM NUMBERS
  // The model keeps its own generator so that every simulator draws the same
  // traffic from one seed.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(next_random());
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // uniform in low..high
  function automatic int random_range(input int low, input int high);
    int unsigned draw;
    int unsigned span;
    if (high <= low)
      return low;
    draw = next_random();
    span = high - low + 1;
    return low + int'(draw % span);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // TAG AND RECORD FORMATS
  function automatic logic [TAG_BITS-1:0] chunk_tag(
      input int cluster, input int engine, input int context_number, input bit first,
      input bit last_chunk, input int flow, input int offset, input int last_byte);
    logic [TAG_BITS-1:0] tag;
    tag = '0;
    tag[TAG_WRITE] = 1'b0;
    tag[TAG_LAST] = last_chunk;
    tag[TAG_FIRST] = first;
    tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] = 2'(cluster);
    tag[TAG_ENGINE_HI:TAG_ENGINE_LO] = 3'(engine);
    tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO] = 4'(context_number);
    tag[TAG_FLOW_HI:TAG_FLOW_LO] = 16'(flow);
    tag[TAG_OFFSET_HI:TAG_OFFSET_LO] = 16'(offset);
    tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO] = 4'(last_byte);
    return tag;
  endfunction

  // Fields that a table write ignores are filled with noise; bit 28 is noise
  // too on a range bank write, and the half on a pointer write.
  function automatic logic [TAG_BITS-1:0] table_tag(
      input int cluster, input int engine, input int table_number, input int address,
      input bit high_half, input bit noise);
    logic [TAG_BITS-1:0] tag;
    tag = '0;
    if (noise) begin
      tag[TAG_LAST] = 1'(next_random());
      tag[TAG_FIRST] = 1'(next_random());
      tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO] = 4'(next_random());
      tag[33:28] = 6'(next_random());
      tag[TAG_OFFSET_HI:TAG_LASTBYTE_LO] = 20'(next_random());
    end
    tag[TAG_WRITE] = 1'b1;
    tag[TAG_CLUSTER_HI:TAG_CLUSTER_LO] = 2'(cluster);
    tag[TAG_ENGINE_HI:TAG_ENGINE_LO] = 3'(engine);
    tag[TAG_TABLE_HI:TAG_TABLE_LO] = 2'(table_number);
    if (table_number == TABLE_POINTER)
      tag[TAG_HALF] = high_half;
    tag[TAG_WORD_HI:TAG_WORD_LO] = 8'(address);
    return tag;
  endfunction

  function automatic logic [ENGINE_RECORD_BITS-1:0] match_record(
      input int context_number, input int flow, input int byte_offset, input int target);
    logic [ENGINE_RECORD_BITS-1:0] record;
    record = '0;
    record[REC_KIND_HI:REC_KIND_LO] = KIND_MATCH;
    record[REC_CONTEXT_LO +: 4] = 4'(context_number);
    record[REC_FLOW_LO +: 16] = 16'(flow);
    record[REC_OFFSET_LO +: 20] = 20'(byte_offset);
    record[REC_STATE_LO +: STATE_BITS] = STATE_BITS'(target);
    return record;
  endfunction

  // Error record of a dropped transfer, drop count left at 0.
  function automatic logic [ENGINE_RECORD_BITS-1:0] error_record(
      input logic [TAG_BITS-1:0] tag, input logic [3:0] code);
    logic [ENGINE_RECORD_BITS-1:0] record;
    record = '0;
    record[REC_KIND_HI:REC_KIND_LO] = KIND_ERROR;
    record[REC_CONTEXT_LO +: 4] = tag[TAG_CONTEXT_HI:TAG_CONTEXT_LO];
    record[REC_FLOW_LO +: 16] = tag[TAG_FLOW_HI:TAG_FLOW_LO];
    record[REC_OFFSET_LO +: 20] = {tag[TAG_OFFSET_HI:TAG_OFFSET_LO], tag[TAG_LASTBYTE_HI:TAG_LASTBYTE_LO]};
    record[REC_CODE_LO +: 4] = code;
    return record;
  endfunction

  // Sequence number left at 0; the bench checks it on its own.
  function automatic logic [RECORD_BITS-1:0] cluster_record(
      input int cluster, input int engine, input logic [ENGINE_RECORD_BITS-1:0] record);
    logic [RECORD_BITS-1:0] wide;
    wide = '0;
    wide[63:62] = record[REC_KIND_HI:REC_KIND_LO];
    wide[MREC_CLUSTER_LO +: 2] = 2'(cluster);
    wide[MREC_ENGINE_LO +: 3] = 3'(engine);
    wide[53:0] = record[53:0];
    return wide;
  endfunction

  function automatic logic [31:0] pointer_entry(input int default_target, input bit default_accept,
                                                input int length, input int offset, input int start);
    logic [31:0] entry;
    entry = '0;
    entry[PTR_DEFAULT_LO +: STATE_BITS] = STATE_BITS'(default_target);
    entry[PTR_ACCEPT] = default_accept;
    entry[PTR_LENGTH_LO +: 8] = 8'(length);
    entry[PTR_OFFSET_LO +: 3] = 3'(offset);
    entry[PTR_START_LO +: 9] = 9'(start);
    return entry;
  endfunction

  typedef struct packed {
    logic                  accept;
    logic [STATE_BITS-1:0] target;
    logic [7:0]            upper;
  } range_t;

  // TABLE LOOKUP
  // Pass p of byte b in state s, from table images alone, as the row
  // semantics state it. Returns 0 when the images give no defined answer:
  // an unknown bit, an offset above 5, a reserved bit set or a window that
  // does not hold the row. The pass reads the pointer word s[10:3] and the
  // range words first_word and first_word + 1.
  function automatic bit table_pass(
      const ref logic [POINTER_BITS-1:0] pointer_image [256],
      const ref logic [127:0] even_image [256], const ref logic [127:0] odd_image [256],
      input int s, input int b, input int p, output bit decided, output int next, output bit accept,
      output bit took_default, output int first_word);
    logic [31:0]  entry;
    int           length;
    int           offset;
    int           start;
    int           second_word;
    logic [127:0] words [2];
    entry = pointer_image[s >> 3][32 * (s & 7) +: 32];
    decided = 1'b0;
    next = 0;
    accept = 1'b0;
    took_default = 1'b1;
    first_word = 0;
    if ($isunknown(entry))
      return 1'b0;
    length = entry[PTR_LENGTH_LO +: 8];
    offset = entry[PTR_OFFSET_LO +: 3];
    start = entry[PTR_START_LO +: 9];
    next = entry[PTR_DEFAULT_LO +: STATE_BITS];
    accept = entry[PTR_ACCEPT];
    if (offset > 5)
      return 1'b0;

    first_word = (start + 2 * p) % WORDS;
    second_word = (start + 2 * p + 1) % WORDS;
    words[0] = first_word[0] ? odd_image[first_word >> 1] : even_image[first_word >> 1];
    words[1] = second_word[0] ? odd_image[second_word >> 1] : even_image[second_word >> 1];
    for (int r = 12 * p - offset; r <= 12 * p - offset + 11; r++) begin
      int          word;
      int          slot;
      logic [20:0] item;
      if (r < 0 || r >= length)
        continue;
      word = (start + (offset + r) / SLOTS_PER_WORD) % WORDS;
      slot = (offset + r) % SLOTS_PER_WORD;
      if (word == first_word)
        item = words[0][SLOT_BITS * slot +: SLOT_BITS];
      else if (word == second_word)
        item = words[1][SLOT_BITS * slot +: SLOT_BITS];
      else
        return 1'b0;
      if ($isunknown(item) || item[SLOT_RESERVED])
        return 1'b0;
      if (b <= item[SLOT_UPPER_LO +: 8]) begin
        next = item[SLOT_TARGET_LO +: STATE_BITS];
        accept = item[SLOT_ACCEPT];
        took_default = 1'b0;
        decided = 1'b1;
        return 1'b1;
      end
    end
    decided = 12 * p - offset + 11 >= length - 1;
    return 1'b1;
  endfunction

  // One whole transition, pass by pass, from one set of images.
  function automatic bit table_lookup(
      const ref logic [POINTER_BITS-1:0] pointer_image [256],
      const ref logic [127:0] even_image [256], const ref logic [127:0] odd_image [256],
      input int s, input int b, output int next, output bit accept, output int pass_count,
      output bit took_default);
    next = 0;
    accept = 1'b0;
    pass_count = 0;
    took_default = 1'b1;
    for (int p = 0; p < 32; p++) begin
      bit decided;
      int first_word;
      pass_count = p + 1;
      if (!table_pass(pointer_image, even_image, odd_image, s, b, p, decided, next, accept, took_default,
                      first_word))
        return 1'b0;
      if (decided)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // RULE GROUP
  // One compiled DFA: rows as lists of ranges, their placement in the
  // interleaved words, and the three table images that the packer makes.
  // The group's states may be any numbers below 2,048; state 0 is always one.
  class dfa_group;
    int                    states;
    int                    number [$];           // state numbers, number[0] is 0
    bit                    present [STATES];
    logic [STATE_BITS-1:0] default_state [STATES];
    logic                  default_accept [STATES];
    int                    row_first [STATES];   // index of range 0 in ranges
    int                    row_length [STATES];
    int                    row_offset [STATES];  // o
    int                    row_word [STATES];    // w
    int                    wanted_offset [STATES];   // -1 random, -2 next free slot
    range_t                ranges [$];
    int                    base_word;

    logic [POINTER_BITS-1:0] pointer_image [256];
    logic [127:0]            even_image [256];
    logic [127:0]            odd_image [256];
    bit                      pointer_used [256];
    bit                      even_used [256];
    bit                      odd_used [256];

    // Scattered numbers are drawn from the whole state space.
    function new(input int state_count, input bit scatter);
      states = state_count;
      base_word = 0;
      for (int s = 0; s < STATES; s++) begin
        present[s] = 1'b0;
        default_state[s] = '0;
        default_accept[s] = 1'b0;
        row_first[s] = 0;
        row_length[s] = 0;
        row_offset[s] = 0;
        row_word[s] = 0;
        wanted_offset[s] = -1;
      end
      number.push_back(0);
      present[0] = 1'b1;
      while (number.size() < state_count) begin
        int s;
        s = scatter ? random_range(1, STATES - 1) : number.size();
        if (!present[s]) begin
          present[s] = 1'b1;
          number.push_back(s);
        end
      end
    endfunction

    // A state of the group, also outside it when the number is given.
    function int add_state(input int s);
      if (!present[s]) begin
        present[s] = 1'b1;
        number.push_back(s);
        states = number.size();
      end
      return s;
    endfunction

    function int random_member();
      return number[random_range(0, number.size() - 1)];
    endfunction

    // Row from explicit ranges; uppers must be sorted.
    function void set_row(input int s, input int default_target, input bit accept_default,
                          input range_t row [$], input int offset);
      void'(add_state(s));
      default_state[s] = STATE_BITS'(default_target);
      default_accept[s] = accept_default;
      row_first[s] = ranges.size();
      row_length[s] = row.size();
      wanted_offset[s] = offset;
      foreach (row[r])
        ranges.push_back(row[r]);
    endfunction

    // State s takes the ranges and placement of state from, with its own default.
    function void share_row(input int s, input int from, input int default_target,
                            input bit accept_default);
      void'(add_state(s));
      default_state[s] = STATE_BITS'(default_target);
      default_accept[s] = accept_default;
      row_first[s] = row_first[from];
      row_length[s] = row_length[from];
      row_offset[s] = row_offset[from];
      row_word[s] = row_word[from];
      wanted_offset[s] = -3;
    endfunction

    // Random row of length ranges with strictly increasing uppers no higher
    // than top_byte; targets are states of the group.
    function void random_row(input int s, input int length, input int accept_percent,
                             input int offset, input int top_byte);
      range_t row [$];
      bit     taken [256];
      int     count;
      int     default_target;
      count = 0;
      foreach (taken[b])
        taken[b] = 1'b0;
      if (length > top_byte + 1)
        length = top_byte + 1;
      while (count < length) begin
        int b;
        b = random_range(0, top_byte);
        if (!taken[b]) begin
          taken[b] = 1'b1;
          count++;
        end
      end
      for (int b = 0; b < 256; b++) begin
        if (taken[b]) begin
          range_t item;
          item.upper = 8'(b);
          item.target = STATE_BITS'(random_member());
          item.accept = random_percent(accept_percent);
          row.push_back(item);
        end
      end
      default_target = random_member();
      set_row(s, default_target, random_percent(accept_percent), row, offset);
    endfunction

    // Every state of the group with lengths drawn from min_length..max_length.
    function void random_group(input int min_length, input int max_length,
                               input int accept_percent, input int long_percent,
                               input int offset);
      for (int i = 0; i < number.size(); i++) begin
        int length;
        length = random_range(min_length, max_length);
        if (random_percent(long_percent))
          length = random_range(13, 120);
        random_row(number[i], length, accept_percent, offset, 255);
      end
    endfunction

    // Slots from first_word onward, in the order of the state list; a row
    // starts at the first slot at or after the cursor that has its offset.
    // Rows that share another's placement keep it.
    function bit place(input int first_word);
      int cursor;
      base_word = first_word;
      cursor = 0;
      foreach (number[i]) begin
        int s;
        int o;
        int word;
        s = number[i];
        if (wanted_offset[s] == -3)
          continue;
        if (wanted_offset[s] >= 0)
          o = wanted_offset[s];
        else if (wanted_offset[s] == -2)
          o = cursor % SLOTS_PER_WORD;
        else
          o = random_range(0, 5);
        word = cursor / SLOTS_PER_WORD;
        if (word * SLOTS_PER_WORD + o < cursor)
          word++;
        row_offset[s] = o;
        row_word[s] = (base_word + word) % WORDS;
        cursor = word * SLOTS_PER_WORD + o + row_length[s];
        if (cursor + 2 * SLOTS_PER_WORD > SLOTS)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // Table images; only words that some pass reads are marked used.
    function void pack();
      foreach (pointer_image[a]) begin
        pointer_image[a] = '0;
        even_image[a] = '0;
        odd_image[a] = '0;
        pointer_used[a] = 1'b0;
        even_used[a] = 1'b0;
        odd_used[a] = 1'b0;
      end

      foreach (number[i]) begin
        int s;
        int passes;
        s = number[i];
        pointer_image[s >> 3][32 * (s & 7) +: 32] =
          pointer_entry(default_state[s], default_accept[s], row_length[s], row_offset[s], row_word[s]);
        pointer_used[s >> 3] = 1'b1;

        for (int r = 0; r < row_length[s]; r++) begin
          int     position;
          int     word;
          range_t item;
          position = row_offset[s] + r;
          word = (row_word[s] + position / SLOTS_PER_WORD) % WORDS;
          item = ranges[row_first[s] + r];
          if (word % 2 == 0)
            even_image[word / 2][SLOT_BITS * (position % SLOTS_PER_WORD) +: SLOT_BITS] = {1'b0, item};
          else
            odd_image[word / 2][SLOT_BITS * (position % SLOTS_PER_WORD) +: SLOT_BITS] = {1'b0, item};
        end

        passes = (row_offset[s] + row_length[s] + 11) / 12;
        if (passes == 0)
          passes = 1;
        for (int p = 0; p < passes; p++) begin
          for (int k = 0; k < 2; k++) begin
            int word;
            word = (row_word[s] + 2 * p + k) % WORDS;
            if (word % 2 == 0)
              even_used[word / 2] = 1'b1;
            else
              odd_used[word / 2] = 1'b1;
          end
        end
      end
    endfunction

    // Direct walk of the abstract row.
    function void step(input int s, input int b, output int next, output bit accept);
      next = default_state[s];
      accept = default_accept[s];
      for (int r = 0; r < row_length[s]; r++) begin
        range_t item;
        item = ranges[row_first[s] + r];
        if (b <= item.upper) begin
          next = item.target;
          accept = item.accept;
          return;
        end
      end
    endfunction

    // Passes that byte b takes in state s.
    function int passes(input int s, input int b);
      int r;
      r = row_length[s];
      for (int i = 0; i < row_length[s]; i++) begin
        if (b <= ranges[row_first[s] + i].upper) begin
          r = i;
          break;
        end
      end
      if (r >= row_length[s])
        r = row_length[s] - 1;
      if (r < 0)
        return 1;
      return (row_offset[s] + r) / 12 + 1;
    endfunction

    // The packed images against the abstract rows, at both ends of every
    // range and above the last; at most limit states, spread over the list.
    function int check_images(input int limit, output string first_fault);
      int faults;
      int stride;
      faults = 0;
      first_fault = "";
      stride = (number.size() + limit - 1) / limit;
      if (stride < 1)
        stride = 1;
      for (int i = 0; i < number.size(); i += stride) begin
        int s;
        int probes [$];
        s = number[i];
        probes.push_back(0);
        probes.push_back(255);
        for (int r = 0; r < row_length[s]; r++) begin
          int upper;
          upper = ranges[row_first[s] + r].upper;
          probes.push_back(upper);
          if (upper < 255)
            probes.push_back(upper + 1);
        end
        foreach (probes[k]) begin
          int want_next;
          bit want_accept;
          int next;
          bit accept;
          int pass_count;
          bit took_default;
          bit defined;
          step(s, probes[k], want_next, want_accept);
          defined = table_lookup(pointer_image, even_image, odd_image, s, probes[k], next, accept,
                                 pass_count, took_default);
          if (!defined || next != want_next || accept != want_accept
              || pass_count != passes(s, probes[k])) begin
            if (faults == 0)
              first_fault = $sformatf("state %0d byte %0d: tables give %0d/%b in %0d passes, rows %0d/%b in %0d (defined %b)",
                                      s, probes[k], next, accept, pass_count, want_next, want_accept,
                                      passes(s, probes[k]), defined);
            faults++;
          end
        end
      end
      return faults;
    endfunction
  endclass

  // ENGINE
  typedef struct {
    int                      sampled;        // west port sample
    bit                      changes;        // clear for a low half, which only takes a bubble
    logic [1:0]              table_number;
    int                      address;
    logic [POINTER_BITS-1:0] old_word;
    logic [POINTER_BITS-1:0] new_word;
  } table_write_t;

  typedef struct {
    int           context_number;
    bit           first;
    int           flow;
    int           offset;
    int           last_byte;
    logic [127:0] data;
    int           sampled;                   // west port sample
  } chunk_t;

  // Tables as the engine's writes leave them, the pointer staging register,
  // per context state, and the record stream of every accepted chunk.
  class dfa_engine_model;
    logic [POINTER_BITS-1:0] pointer_table [256];
    logic [127:0]            even_bank [256];
    logic [127:0]            odd_bank [256];
    bit                      staged;
    logic [7:0]              staged_address;
    logic [HALF_BITS-1:0]    staged_low;
    logic [STATE_BITS-1:0]   state [16];
    table_write_t            write_log [$];        // every write that takes a bubble
    bit                      pointer_read [16][256];
    bit                      range_read [16][WORDS];
    int                      conflict_context;     // context that read the word the last write changed
    int                      undefined_lookups;
    int                      undefined_state;      // the last lookup with no defined answer
    int                      undefined_byte;
    int                      high_range_targets;   // range transitions into states above 1,023
    int                      high_defaults;        // default transitions into states above 1,023
    int                      high_sources;         // lookups in states above 1,023

    function new();
      foreach (pointer_table[a]) begin
        pointer_table[a] = 'x;
        even_bank[a] = 'x;
        odd_bank[a] = 'x;
      end
      undefined_lookups = 0;
      high_range_targets = 0;
      high_defaults = 0;
      high_sources = 0;
      conflict_context = -1;
      reset();
    endfunction

    // Tables survive a reset; the staging register does not.
    function void reset();
      foreach (state[c]) begin
        state[c] = '0;
        release_words(c);
      end
      staged = 1'b0;
    endfunction

    // WORDS IN USE
    // A chunk's records are drawn from the tables at its arrival, which holds
    // only while no write changes a word that its passes read. The words
    // are kept per context until its last chunk is credited.
    function void release_words(input int context_number);
      foreach (pointer_read[context_number][a])
        pointer_read[context_number][a] = 1'b0;
      foreach (range_read[context_number][w])
        range_read[context_number][w] = 1'b0;
    endfunction

    function void mark_words(input int context_number, input int s, input int first_word);
      pointer_read[context_number][s >> 3] = 1'b1;
      range_read[context_number][first_word] = 1'b1;
      range_read[context_number][(first_word + 1) % WORDS] = 1'b1;
    endfunction

    function int word_reader(input logic [1:0] table_number, input int address);
      for (int c = 0; c < 16; c++) begin
        if (table_number == TABLE_POINTER && pointer_read[c][address])
          return c;
        if (table_number == TABLE_EVEN && range_read[c][2 * address])
          return c;
        if (table_number == TABLE_ODD && range_read[c][2 * address + 1])
          return c;
      end
      return -1;
    endfunction

    // A table write for this engine, sampled at the west port at at_edge;
    // returns the error code, 0 when taken.
    function logic [3:0] write(input logic [TAG_BITS-1:0] tag, input logic [DATA_BITS-1:0] data,
                               input int at_edge);
      table_write_t change;
      int           address;
      address = tag[TAG_WORD_HI:TAG_WORD_LO];
      conflict_context = -1;
      change.sampled = at_edge;
      change.changes = 1'b1;
      change.table_number = tag[TAG_TABLE_HI:TAG_TABLE_LO];
      change.address = address;
      change.old_word = '0;
      change.new_word = '0;
      case (tag[TAG_TABLE_HI:TAG_TABLE_LO])
        TABLE_EVEN: begin
          change.old_word[127:0] = even_bank[address];
          even_bank[address] = data;
        end
        TABLE_ODD: begin
          change.old_word[127:0] = odd_bank[address];
          odd_bank[address] = data;
        end
        TABLE_RESERVED: return ERROR_TABLE_CODE;
        default: begin
          if (!tag[TAG_HALF]) begin
            staged = 1'b1;
            staged_address = 8'(address);
            staged_low = data;
            change.changes = 1'b0;
          end else if (staged && staged_address == address) begin
            change.old_word = pointer_table[address];
            pointer_table[address] = {data, staged_low};
            staged = 1'b0;
          end else begin
            staged = 1'b0;
            return ERROR_HALF;
          end
        end
      endcase
      change.new_word = (change.table_number == TABLE_POINTER) ? pointer_table[address] : {128'b0, data};
      write_log.push_back(change);
      if (change.changes)
        conflict_context = word_reader(change.table_number, address);
      return 4'd0;
    endfunction

    // Undo or redo one logged write on a set of table images.
    function void apply_write(ref logic [POINTER_BITS-1:0] pointer_view [256], ref logic [127:0] even_view [256],
                              ref logic [127:0] odd_view [256], input table_write_t change, input bit undo);
      logic [POINTER_BITS-1:0] word;
      word = undo ? change.old_word : change.new_word;
      case (change.table_number)
        TABLE_POINTER: pointer_view[change.address] = word;
        TABLE_EVEN:    even_view[change.address] = word[127:0];
        TABLE_ODD:     odd_view[change.address] = word[127:0];
        default: ;
      endcase
    endfunction

    function bit lookup(input int context_number, input int s, input int b, output int next,
                        output bit accept, output int pass_count);
      bit took_default;
      next = 0;
      accept = 1'b0;
      pass_count = 0;
      took_default = 1'b1;
      for (int p = 0; p < 32; p++) begin
        bit decided;
        int first_word;
        pass_count = p + 1;
        if (!table_pass(pointer_table, even_bank, odd_bank, s, b, p, decided, next, accept, took_default,
                        first_word))
          break;
        mark_words(context_number, s, first_word);
        if (decided) begin
          if (s >= 1024)
            high_sources++;
          if (next >= 1024) begin
            if (took_default)
              high_defaults++;
            else
              high_range_targets++;
          end
          return 1'b1;
        end
      end
      undefined_lookups++;
      undefined_state = s;
      undefined_byte = b;
      return 1'b0;
    endfunction

    // Records of one chunk, in byte order, from the tables at its arrival;
    // also counts passes. Returns 0 when a lookup has no defined answer.
    function bit scan(input int context_number, input bit first, input int flow,
                      input int offset, input int last_byte, input logic [127:0] data,
                      ref logic [ENGINE_RECORD_BITS-1:0] records [$], ref int pass_total);
      int s;
      bit defined;
      defined = 1'b1;
      s = first ? 0 : int'(state[context_number]);
      for (int i = 0; i <= last_byte; i++) begin
        int next;
        bit accept;
        int pass_count;
        int b;
        b = data[8 * i +: 8];
        if (!lookup(context_number, s, b, next, accept, pass_count)) begin
          defined = 1'b0;
          next = 0;
          accept = 1'b0;
          pass_count = 1;
        end
        pass_total += pass_count;
        if (accept)
          records.push_back(match_record(context_number, flow, offset * 16 + i, next));
        s = next;
      end
      state[context_number] = STATE_BITS'(s);
      return defined;
    endfunction

    // TIMED SCAN
    // Chunks of one context that scans while no other context of the engine
    // holds a chunk. Byte 0 of a chunk issues WEST_TO_ISSUE edges after its
    // sample, or a loop trip after the context's last pass if that is later,
    // and each further pass a loop trip after the one before. An accepted
    // table write takes the issue slot bubble_delay edges after its sample,
    // ahead of the context, whose pass then issues an edge later. Each pass
    // reads the tables as they stand at its own issue. The tables and the
    // context's state are left as they are; final_state is the state after
    // the last chunk.
    function bit scan_alone(input chunk_t chunks [$], input int bubble_delay,
                            ref logic [ENGINE_RECORD_BITS-1:0] records [$], output int final_state,
                            output int pass_total);
      logic [POINTER_BITS-1:0] pointer_view [256];
      logic [127:0]            even_view [256];
      logic [127:0]            odd_view [256];
      int                      next_write;
      int                      issue;
      int                      s;
      pass_total = 0;
      final_state = 0;
      if (chunks.size() == 0)
        return 1'b1;
      pointer_view = pointer_table;
      even_view = even_bank;
      odd_view = odd_bank;

      // tables as they stood before the first issue
      issue = chunks[0].sampled + WEST_TO_ISSUE;
      next_write = write_log.size();
      while (next_write > 0 && write_log[next_write - 1].sampled + bubble_delay >= issue) begin
        next_write--;
        if (write_log[next_write].changes)
          apply_write(pointer_view, even_view, odd_view, write_log[next_write], 1'b1);
      end

      s = int'(state[chunks[0].context_number]);
      foreach (chunks[k]) begin
        if (chunks[k].sampled + WEST_TO_ISSUE > issue)
          issue = chunks[k].sampled + WEST_TO_ISSUE;
        if (chunks[k].first)
          s = 0;
        for (int i = 0; i <= chunks[k].last_byte; i++) begin
          int b;
          b = chunks[k].data[8 * i +: 8];
          for (int p = 0; p <= 32; p++) begin
            bit decided;
            int next;
            bit accept;
            bit took_default;
            int first_word;

            // bubbles up to this pass's slot
            while (next_write < write_log.size() && write_log[next_write].sampled + bubble_delay <= issue) begin
              if (write_log[next_write].sampled + bubble_delay == issue)
                issue++;
              if (write_log[next_write].changes)
                apply_write(pointer_view, even_view, odd_view, write_log[next_write], 1'b0);
              next_write++;
            end

            if (p == 32 || !table_pass(pointer_view, even_view, odd_view, s, b, p, decided, next, accept,
                                       took_default, first_word)) begin
              undefined_lookups++;
              undefined_state = s;
              undefined_byte = b;
              return 1'b0;
            end
            mark_words(chunks[k].context_number, s, first_word);
            pass_total++;
            issue += LOOP_STAGES;
            if (decided) begin
              if (accept)
                records.push_back(match_record(chunks[k].context_number, chunks[k].flow,
                                               chunks[k].offset * 16 + i, next));
              s = next;
              break;
            end
          end
        end
      end
      final_state = s;
      return 1'b1;
    endfunction
  endclass

endpackage
