// ============================================================================
// code_tables.svh
// Code table sets for the testbench runs
// ============================================================================

// One row for each data column, entries 0 to 3 in word order. An entry is
// written as its 11 bits in hex: 'h4us is valid with unit u (0 to 3 added to
// the 4) and shift s, and a value below 'h400 is not valid.

localparam int TABLE_FULL_A = 0;
localparam int TABLE_FULL_B = 1;
localparam int TABLE_MIXED  = 2;
localparam int TABLE_SPARSE = 3;

// weight 4, unit order changes from column to column
localparam bit [10:0] CODE_FULL_A [28][4] = '{
  '{'h400, 'h5c1, 'h63e, 'h7ff},
  '{'h617, 'h780, 'h4a5, 'h501},
  '{'h74d, 'h6b2, 'h5fe, 'h419},
  '{'h528, 'h46c, 'h790, 'h6d3},
  '{'h5e7, 'h702, 'h455, 'h6a9},
  '{'h681, 'h4f4, 'h73b, 'h566},
  '{'h4c8, 'h60b, 'h57a, 'h7e1},
  '{'h73f, 'h592, 'h6c4, 'h4ae},
  '{'h45d, 'h510, 'h6f9, 'h7a2},
  '{'h633, 'h7cf, 'h408, 'h5b7},
  '{'h791, 'h66e, 'h523, 'h4dc},
  '{'h5fa, 'h417, 'h768, 'h6b0},
  '{'h544, 'h7e9, 'h40d, 'h682},
  '{'h6c6, 'h471, 'h71c, 'h5d5},
  '{'h4a0, 'h65b, 'h5ee, 'h737},
  '{'h70a, 'h5b3, 'h649, 'h4f1},
  '{'h42e, 'h5d9, 'h674, 'h78b},
  '{'h6ed, 'h756, 'h4c2, 'h51f},
  '{'h7b8, 'h629, 'h581, 'h4e6},
  '{'h50e, 'h4a7, 'h7d4, 'h663},
  '{'h59c, 'h735, 'h4f0, 'h6c9},
  '{'h612, 'h48f, 'h7aa, 'h545},
  '{'h477, 'h6d8, 'h53c, 'h7c0},
  '{'h7e4, 'h54a, 'h6a1, 'h418},
  '{'h4bb, 'h562, 'h6fd, 'h709},
  '{'h64f, 'h7e5, 'h430, 'h5a8},
  '{'h71a, 'h6c7, 'h598, 'h453},
  '{'h5dd, 'h43b, 'h72f, 'h6e0}
};

// weight 4, a second code for the other profile
localparam bit [10:0] CODE_FULL_B [8][4] = '{
  '{'h6a3, 'h71c, 'h4e8, 'h555},
  '{'h530, 'h7b6, 'h40f, 'h6d1},
  '{'h7f2, 'h569, 'h68e, 'h4c4},
  '{'h7a0, 'h63d, 'h5c9, 'h41b},
  '{'h6e5, 'h452, 'h7b7, 'h50c},
  '{'h4f8, 'h5a1, 'h633, 'h776},
  '{'h58b, 'h4d0, 'h71e, 'h6a9},
  '{'h407, 'h6c5, 'h5f3, 'h76a}
};

// weights 0 to 4, gaps in the word, junk in entries that are not valid
localparam bit [10:0] CODE_MIXED [28][4] = '{
  '{'h788, 'h611, 'h5c0, 'h4fe},
  '{'h000, 'h3ff, 'h1a5, 'h000},
  '{'h64a, 'h4d3, 'h2ee, 'h71d},
  '{'h000, 'h000, 'h000, 'h5b4},
  '{'h729, 'h000, 'h566, 'h0c3},
  '{'h2f0, 'h4e1, 'h000, 'h637},
  '{'h58d, 'h742, 'h4b9, 'h6f6},
  '{'h7a8, 'h000, 'h000, 'h000},
  '{'h000, 'h000, 'h000, 'h000},
  '{'h1ff, 'h512, 'h6c3, 'h45e},
  '{'h7d0, 'h498, 'h5a7, 'h000},
  '{'h000, 'h46f, 'h000, 'h000},
  '{'h71b, 'h5e4, 'h659, 'h486},
  '{'h000, 'h000, 'h6b5, 'h532},
  '{'h3aa, 'h055, 'h2ff, 'h100},
  '{'h60c, 'h4f7, 'h791, 'h568},
  '{'h000, 'h000, 'h6e2, 'h000},
  '{'h4c1, 'h000, 'h73a, 'h617},
  '{'h4a4, 'h7cd, 'h000, 'h000},
  '{'h65f, 'h708, 'h4b0, 'h599},
  '{'h000, 'h000, 'h000, 'h000},
  '{'h000, 'h5d6, 'h40b, 'h000},
  '{'h644, 'h000, 'h5f1, 'h78c},
  '{'h53e, 'h4a9, 'h770, 'h6db},
  '{'h400, 'h000, 'h000, 'h000},
  '{'h000, 'h7ff, 'h6ff, 'h000},
  '{'h521, 'h000, 'h7b3, 'h46a},
  '{'h4e3, 'h514, 'h6a8, 'h75b}
};

// units 0 and 2 only, so units 1 and 3 are never written
localparam bit [10:0] CODE_SPARSE [8][4] = '{
  '{'h41f, 'h6a0, 'h000, 'h000},
  '{'h000, 'h45c, 'h000, 'h000},
  '{'h6e3, 'h000, 'h000, 'h433},
  '{'h000, 'h000, 'h6c7, 'h000},
  '{'h000, 'h000, 'h000, 'h000},
  '{'h608, 'h4f9, 'h000, 'h000},
  '{'h4b2, 'h000, 'h651, 'h000},
  '{'h000, 'h69d, 'h000, 'h47e}
};

function automatic bit [43:0] code_entries(int table_id, int column);
  bit [10:0] row [4];
  case (table_id)
    TABLE_FULL_A: if (column < 28) row = CODE_FULL_A[column]; else return '0;
    TABLE_FULL_B: if (column < 8)  row = CODE_FULL_B[column]; else return '0;
    TABLE_MIXED:  if (column < 28) row = CODE_MIXED[column];  else return '0;
    default:      if (column < 8)  row = CODE_SPARSE[column]; else return '0;
  endcase
  return {row[3], row[2], row[1], row[0]};
endfunction
