// Reference arithmetic and register map of Coconut-DCU for the testbench.
package dcu_tb_pkg;

  typedef logic [3:0][6:0][17:0] set_words_t;   // [row][slot]

  localparam logic [31:0] IDENTIFICATION = 32'h4443_5531;

  // REGISTER MAP
  typedef enum int {
    REGISTER_ID,
    REGISTER_STATUS,
    REGISTER_COUNT,
    REGISTER_SHAPING,
    REGISTER_SETTLE,
    REGISTER_COEFFICIENT,
    REGISTER_RESERVED,
    REGISTER_UNMAPPED
  } register_kind_t;

  function automatic bit reserved_slot(input int row, input int slot);
    return (slot == 7) || (slot == 6 && row >= 2);
  endfunction

  function automatic register_kind_t register_kind(input logic [11:0] address);
    if (address == 12'h000) return REGISTER_ID;
    if (address == 12'h001) return REGISTER_STATUS;
    if (address == 12'h002) return REGISTER_COUNT;
    if (address >= 12'h100 && address <= 12'h1FF) return REGISTER_SHAPING;
    if (address >= 12'h200 && address <= 12'h2FF) return REGISTER_SETTLE;
    if (address >= 12'h800) begin
      if (reserved_slot(int'(address[4:3]), int'(address[2:0]))) return REGISTER_RESERVED;
      return REGISTER_COEFFICIENT;
    end
    return REGISTER_UNMAPPED;
  endfunction

  function automatic logic [11:0] coefficient_address(input int set, input int row, input int slot);
    return 12'h800 + 12'(32 * set + 8 * row + slot);
  endfunction

  // ROUNDING AND SATURATION
  function automatic longint rnd(input longint value, input int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint sat_signed(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sat_unsigned(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< bits) - 1;
    if (value > high) return high;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic longint coefficient(input set_words_t words, input int row, input int slot);
    logic signed [17:0] word;
    word = words[row][slot];
    return longint'(word);
  endfunction

  // MAIN FIELD
  function automatic longint main_axis(input longint x, input longint y, input longint commanded,
                                       input longint c02, input longint c03, input longint c11,
                                       input longint c12, input longint c20, input longint c21,
                                       input longint c30, input longint c01, input longint c10,
                                       input longint c00);
    longint a;
    longint b;
    longint c;
    longint a2;
    longint b2;
    longint p;
    a = rnd(c02 * 131072 + y * c03, 17);
    b = rnd(c11 * 131072 + y * c12, 17);
    c = rnd(c20 * 131072 + y * c21 + x * c30, 17);

    a2 = rnd(c01 * 131072 + y * a, 17);
    b2 = rnd(c10 * 131072 + y * b + x * c, 17);

    p = rnd(c00 * 131072 + y * a2 + x * b2, 19);
    return sat_signed(4 * commanded + p, 20);
  endfunction

  // SUBFIELD
  function automatic longint subfield(input longint sub_x, input longint sub_y, input longint gain_x,
                                      input longint gain_y, input longint offset);
    return sat_signed(rnd(gain_x * sub_x + gain_y * sub_y + offset * 16384, 14), 14);
  endfunction

  // SHAPING
  function automatic longint shaping(input logic [9:0] code, input logic [31:0] word);
    longint base;
    longint slope;
    logic signed [15:0] slope_word;
    base = longint'(word[15:0]);
    slope_word = word[31:16];
    slope = longint'(slope_word);
    return sat_unsigned(rnd(base * 8 + slope * longint'(code[2:0]), 7), 12);
  endfunction

  function automatic int width_entry(input logic [79:0] shot);
    return int'(shot[19:13]);
  endfunction

  function automatic int height_entry(input logic [79:0] shot);
    return 128 + int'(shot[9:3]);
  endfunction

  // SETTLING
  function automatic longint main_x(input logic [79:0] shot);
    logic signed [17:0] value;
    value = shot[79:62];
    return longint'(value);
  endfunction

  function automatic longint main_y(input logic [79:0] shot);
    logic signed [17:0] value;
    value = shot[61:44];
    return longint'(value);
  endfunction

  function automatic int settle_step(input logic [79:0] shot, input longint previous_x,
                                     input longint previous_y);
    longint step_x;
    longint step_y;
    step_x = main_x(shot) - previous_x;
    step_y = main_y(shot) - previous_y;
    if (step_x < 0) step_x = -step_x;
    if (step_y < 0) step_y = -step_y;
    return int'((step_x > step_y) ? step_x : step_y);
  endfunction

  function automatic int settle_bin(input int step);
    int leading;
    if (step < 64) return step;
    leading = 17;
    while (leading > 6 && !step[leading]) leading--;
    return 64 + 16 * (leading - 6) + ((step >> (leading - 4)) & 15);
  endfunction

  // RESULT
  function automatic logic [107:0] pack_result(input longint corrected_x, input longint corrected_y,
                                               input longint sub_x, input longint sub_y,
                                               input longint width, input longint height,
                                               input longint settle);
    logic [107:0] result;
    result[107:88] = corrected_x[19:0];
    result[87:68] = corrected_y[19:0];
    result[67:54] = sub_x[13:0];
    result[53:40] = sub_y[13:0];
    result[39:28] = width[11:0];
    result[27:16] = height[11:0];
    result[15:0] = settle[15:0];
    return result;
  endfunction

  function automatic logic [107:0] shot_result(input logic [79:0] shot, input set_words_t words,
                                               input logic [31:0] width_word,
                                               input logic [31:0] height_word,
                                               input logic [15:0] settle_word);
    longint x;
    longint y;
    longint sub_x;
    longint sub_y;
    logic signed [11:0] sub_field;
    longint corrected_x;
    longint corrected_y;
    longint corrected_sub_x;
    longint corrected_sub_y;
    x = main_x(shot);
    y = main_y(shot);
    sub_field = shot[43:32];
    sub_x = longint'(sub_field);
    sub_field = shot[31:20];
    sub_y = longint'(sub_field);

    corrected_x = main_axis(x, y, x,
                            coefficient(words, 0, 0), coefficient(words, 0, 1),
                            coefficient(words, 0, 2), coefficient(words, 0, 3),
                            coefficient(words, 0, 4), coefficient(words, 0, 5),
                            coefficient(words, 0, 6), coefficient(words, 3, 0),
                            coefficient(words, 3, 1), coefficient(words, 3, 2));
    corrected_y = main_axis(x, y, y,
                            coefficient(words, 1, 0), coefficient(words, 1, 1),
                            coefficient(words, 1, 2), coefficient(words, 1, 3),
                            coefficient(words, 1, 4), coefficient(words, 1, 5),
                            coefficient(words, 1, 6), coefficient(words, 3, 3),
                            coefficient(words, 3, 4), coefficient(words, 3, 5));

    corrected_sub_x = subfield(sub_x, sub_y, coefficient(words, 2, 0), coefficient(words, 2, 1),
                               coefficient(words, 2, 4));
    corrected_sub_y = subfield(sub_x, sub_y, coefficient(words, 2, 2), coefficient(words, 2, 3),
                               coefficient(words, 2, 5));

    return pack_result(corrected_x, corrected_y, corrected_sub_x, corrected_sub_y,
                       shaping(shot[19:10], width_word), shaping(shot[9:0], height_word),
                       longint'(settle_word));
  endfunction

  function automatic string describe_result(input logic [107:0] result);
    return $sformatf("x %0d y %0d sx %0d sy %0d w %0d h %0d settle %0d",
                     $signed(result[107:88]), $signed(result[87:68]), $signed(result[67:54]),
                     $signed(result[53:40]), result[39:28], result[27:16], result[15:0]);
  endfunction

  function automatic string describe_shot(input logic [79:0] shot);
    return $sformatf("X %0d Y %0d sX %0d sY %0d W %0d H %0d",
                     $signed(shot[79:62]), $signed(shot[61:44]), $signed(shot[43:32]),
                     $signed(shot[31:20]), shot[19:10], shot[9:0]);
  endfunction

endpackage
