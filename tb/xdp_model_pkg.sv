// ============================================================================
// xdp_model_pkg.sv
// Reference model of the parity encoder
// ============================================================================

package xdp_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCKS  = 128;
  localparam int COLUMNS = 28;

  typedef bit [255:0] block_t;
  typedef bit [45:0]  word_t;

  // --------------------------------------------------------------------------
  // Circulants and table words
  // --------------------------------------------------------------------------

  // rot(v, s)[i] = v[(i + s) mod 256]
  function automatic block_t rotate(block_t value, int shift);
    int amount = shift % 256;
    if (amount == 0)
      return value;
    return (value >> amount) | (value << (256 - amount));
  endfunction

  function automatic word_t table_word(bit [43:0] entries);
    return {^entries[43:22], ^entries[21:0], entries};
  endfunction

  function automatic bit table_word_good(word_t word);
    return (^word[21:0] == word[44]) && (^word[43:22] == word[45]);
  endfunction

  function automatic bit entry_valid(word_t word, int entry);
    return word[11 * entry + 10];
  endfunction

  function automatic int entry_unit(word_t word, int entry);
    return int'(word[11 * entry + 8 +: 2]);
  endfunction

  function automatic int entry_shift(word_t word, int entry);
    return int'(word[11 * entry +: 8]);
  endfunction

  // Two valid entries that name one unit make a word the hardware refuses
  function automatic bit table_word_legal(bit [43:0] entries);
    bit [3:0] seen = '0;
    for (int e = 0; e < 4; e++) begin
      if (entries[11 * e + 10]) begin
        if (seen[entries[11 * e + 8 +: 2]])
          return 0;
        seen[entries[11 * e + 8 +: 2]] = 1'b1;
      end
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Bank arbitration registers
  // --------------------------------------------------------------------------

  localparam int WAIT_LIMIT_RESET = 16;

  // A write of 1 to 16 in bits 4:0 sets the limit, any other leaves it
  function automatic int wait_limit_after_write(int limit, bit [31:0] wdata);
    if (wdata[4:0] >= 1 && wdata[4:0] <= 16)
      return int'(wdata[4:0]);
    return limit;
  endfunction

  // DISPLACE_COUNT stops at the top of its 16 bits
  function automatic int displace_count_after(int count, int displaced);
    if (count + displaced > 16'hffff)
      return 16'hffff;
    return count + displaced;
  endfunction

  // --------------------------------------------------------------------------
  // Unit data
  // --------------------------------------------------------------------------

  function automatic bit [31:0] mix32(bit [31:0] value);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value;
  endfunction

  // Block k of a unit, from the unit's tag and column alone, so that any
  // codeword can be rebuilt when it is checked
  function automatic block_t data_block(int unsigned tag, int column, int block);
    block_t    value;
    bit [31:0] seed = mix32(tag * 32'h9e37_79b9 + column * 1024 + block);
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = mix32(seed + i * 32'h6a09_e667);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Stripe
  // --------------------------------------------------------------------------

  class stripe;

    string       name;
    int unsigned tag;
    int          slot;
    int          profile;
    int          n;
    int          m;
    int          b;
    int          x;
    word_t       code [32];

    bit          column_in      [COLUMNS];
    bit          column_dropped [COLUMNS];
    int unsigned column_tag     [COLUMNS];
    bit [3:0]    written;

    block_t      acc      [4][BLOCKS];
    block_t      expected [4][BLOCKS];
    block_t      received [4][BLOCKS];

    function new(string name, int unsigned tag, int profile, int n, int m, int b, int x);
      this.name    = name;
      this.tag     = tag;
      this.slot    = -1;
      this.profile = profile;
      this.n       = n;
      this.m       = m;
      this.b       = b;
      this.x       = x;
      this.written = '0;
      for (int d = 0; d < COLUMNS; d++) begin
        column_in[d]      = 1'b0;
        column_dropped[d] = 1'b0;
        column_tag[d]     = 0;
      end
      for (int u = 0; u < 4; u++)
        for (int k = 0; k < BLOCKS; k++) begin
          acc[u][k]      = '0;
          expected[u][k] = '0;
          received[u][k] = '0;
        end
    endfunction

    function void set_code(int column, word_t word);
      code[column] = word;
    endfunction

    function int unsigned unit_tag(int column);
      return tag * 64 + column;
    endfunction

    function bit [27:0] mask();
      bit [27:0] value = '0;
      for (int d = 0; d < COLUMNS; d++)
        value[d] = column_in[d];
      return value;
    endfunction

    function bit [3:0] touched_units(int column);
      bit [3:0] units = '0;
      for (int e = 0; e < 4; e++)
        if (entry_valid(code[column], e) && entry_unit(code[column], e) < m)
          units[entry_unit(code[column], e)] = 1'b1;
      return units;
    endfunction

    // An accepted unit, encoded as section 2.4 of the specification states.
    // A unit that ends early updates only the blocks it completed.
    function void add_unit(int column, int unsigned data_tag, int blocks = BLOCKS);
      block_t data;
      int     unit;
      column_in[column]  = 1'b1;
      column_tag[column] = data_tag;
      written |= touched_units(column);
      for (int k = 0; k < blocks; k++) begin
        data = data_block(data_tag, column, k);
        for (int e = 0; e < 4; e++) begin
          unit = entry_unit(code[column], e);
          if (entry_valid(code[column], e) && unit < m)
            acc[unit][k] = acc[unit][k] ^ rotate(data, entry_shift(code[column], e));
        end
      end
    endfunction

    // An accepted unit whose table word failed its parity check
    function void drop_unit(int column, int unsigned data_tag);
      column_in[column]      = 1'b1;
      column_dropped[column] = 1'b1;
      column_tag[column]     = data_tag;
    endfunction

    function void solve_parity();
      block_t p [4];
      for (int k = 0; k < BLOCKS; k++) begin
        for (int u = 0; u < 4; u++)
          p[u] = '0;
        case (m)
          1: p[0] = acc[0][k];
          2: begin
            p[0] = acc[0][k];
            p[1] = acc[0][k] ^ acc[1][k];
          end
          default: begin
            for (int u = 0; u < m; u++)
              p[0] ^= acc[u][k];
            p[1] = acc[0][k] ^ rotate(p[0], b);
            for (int i = 1; i <= m - 2; i++)
              p[i + 1] = acc[i][k] ^ p[i] ^ ((i == x) ? p[0] : '0);
          end
        endcase
        for (int u = 0; u < 4; u++)
          expected[u][k] = p[u];
      end
    endfunction

    function int compare_received(output string first);
      int mismatches = 0;
      first = "";
      for (int u = 0; u < m; u++)
        for (int k = 0; k < BLOCKS; k++)
          if (received[u][k] != expected[u][k]) begin
            if (mismatches == 0)
              first = $sformatf("unit %0d block %0d: got %h expected %h",
                                u, k, received[u][k], expected[u][k]);
            mismatches++;
          end
      return mismatches;
    endfunction

    // H c over the received parity, built from the table entries and the
    // parity part alone, independent of solve_parity(). Returns failing codewords.
    function int check_codewords(output string first);
      block_t syndrome [4];
      block_t data;
      block_t p0_shifted;
      int     unit;
      int     failures = 0;
      first = "";
      for (int k = 0; k < BLOCKS; k++) begin
        for (int u = 0; u < 4; u++)
          syndrome[u] = '0;

        // data columns
        for (int d = 0; d < n; d++) begin
          if (!column_in[d] || column_dropped[d])
            continue;
          data = data_block(column_tag[d], d, k);
          for (int e = 0; e < 4; e++) begin
            unit = entry_unit(code[d], e);
            if (entry_valid(code[d], e) && unit < m)
              syndrome[unit] = syndrome[unit] ^ rotate(data, entry_shift(code[d], e));
          end
        end

        // parity columns
        case (m)
          1: syndrome[0] ^= received[0][k];
          2: begin
            syndrome[0] ^= received[0][k];
            syndrome[1] ^= received[0][k];
            syndrome[1] ^= received[1][k];
          end
          default: begin
            p0_shifted = rotate(received[0][k], b);
            syndrome[0]     ^= p0_shifted;
            syndrome[m - 1] ^= p0_shifted;
            syndrome[x]     ^= received[0][k];
            for (int j = 1; j < m; j++) begin
              syndrome[j - 1] ^= received[j][k];
              syndrome[j]     ^= received[j][k];
            end
          end
        endcase

        for (int u = 0; u < m; u++)
          if (syndrome[u] != '0) begin
            if (failures == 0)
              first = $sformatf("codeword %0d row %0d syndrome %h", k, u, syndrome[u]);
            failures++;
            break;
          end
      end
      return failures;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Model self-test
  // --------------------------------------------------------------------------

  // Solves a small stripe for every m, checks it against H, and checks that
  // one flipped parity bit is caught. Returns the number of faults.
  function automatic int self_test();
    stripe     st;
    string     note;
    int        faults = 0;
    bit [43:0] entries;
    for (int m = 1; m <= 4; m++) begin
      st = new("self_test", 32'h5e1f + m, 0, 3, m, 77, (m == 4) ? 2 : 1);
      for (int d = 0; d < 3; d++) begin
        entries = '0;
        for (int e = 0; e < 4; e++)
          entries[11 * e +: 11] = {1'b1, 2'(e + d), 8'(13 * d + 41 * e + 5)};
        st.set_code(d, table_word(entries));
        st.add_unit(d, st.unit_tag(d));
      end
      st.solve_parity();
      st.received = st.expected;
      if (st.check_codewords(note) != 0)
        faults++;
      st.received[m - 1][m * 9][m * 31] ^= 1'b1;
      if (st.check_codewords(note) != 1)
        faults++;
    end
    return faults;
  endfunction

endpackage
