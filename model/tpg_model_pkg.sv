// Reference model of the link words, CRC-32 and frames of the trunking port group
package tpg_model_pkg;

  // ordered sets
  localparam logic [31:0] OS_IDLE   = 32'hBC95_B5B5;
  localparam logic [31:0] OS_R_RDY  = 32'hBC95_4A4A;
  localparam logic [15:0] OS_BB_SCS = 16'hBC96;
  localparam logic [15:0] OS_BB_SCR = 16'hBCA6;
  localparam logic [31:0] OS_NOS    = 32'hBC55_BF45;
  localparam logic [31:0] OS_OLS    = 32'hBC35_8A55;
  localparam logic [31:0] OS_LR     = 32'hBC49_BF49;
  localparam logic [31:0] OS_LRR    = 32'hBC35_BF49;

  localparam logic [3:0] CTRL_DATA = 4'b0000;
  localparam logic [3:0] CTRL_SET  = 4'b1000;

  localparam logic [7:0] K28_5 = 8'hBC;

  // frame sizes
  localparam int MIN_WORDS = 6;
  localparam int MAX_WORDS = 534;
  localparam int MAX_BYTES = 2136;
  localparam int DESC_DEPTH = 44;
  localparam int BB_CREDIT = DESC_DEPTH;

  // beat credit of the receive buffer
  localparam int RX_BUFFER_BEATS = 512;
  localparam int BEAT_LIMIT = 245;
  localparam int READY_BEATS = 210;
  localparam int COUNT_REPEAT = 1024;

  // A BB_SCs goes again once this many cycles pass without one while R_RDYs are outstanding
  localparam int BB_SC_REPEAT = 1024;

  // The 536th word after a SOF, counting the CRC word, must be the EOF.
  localparam int TRUNCATE_WORD = 536;
  localparam int EOFA = 3;

  // Phase of the far end's time base against ours. It puts every loopback latency just below
  // the 24-bit wrap, with high bits set. Its low 16 bits are zero, so that only the first word
  // of a marker changes and no carry has to reach a word already on the line.
  localparam logic [23:0] FAR_PHASE = 24'h010000;

  // Phase of the modelled far end's time base, which writes its own words and so can take
  // any phase. At 50 to 516 cycles on the line its latencies lie on both sides of the 24-bit
  // wrap, from 0xFFFEB2 to 0x000084, and all but the largest have bit 14 set.
  localparam logic [23:0] FAR_END_PHASE = 24'h000180;
  localparam logic [7:0] TAG_MARK = 8'h46;


  // A frame without a good TIME word is ordered by its SOF stamp less its link's latency,
  // which lies within this many cycles of its transmit time
  localparam int UNTIMED_ORDER_CYCLES = 12;

  // rates
  localparam real LINE_WORD_CYCLES = 2.214;
  localparam real MERGE_LIMIT_MBYTES = 935.0;
  localparam real LINE_RATE_GOAL_MBYTES = 826.0;

  // A full link sends the next TIME six words after an EOF, so a maximum frame takes 545 word
  // times.
  localparam int GAP_WORDS = 6;
  localparam int MAX_FRAME_SLOTS = MAX_WORDS + 5 + GAP_WORDS;

  // Formation ends when the fifth marker round is sent at the latest
  localparam int FORMATION_PERIODS = 4;

  // register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_BB_SC_N        = 12'h00C;
  localparam logic [11:0] REG_GUARD          = 12'h010;
  localparam logic [11:0] REG_HOLD_TIME      = 12'h014;
  localparam logic [11:0] REG_MARKER_PERIOD  = 12'h018;
  localparam logic [11:0] REG_SKEW_TOLERANCE = 12'h01C;
  localparam logic [11:0] REG_SKEW_MAX       = 12'h020;
  localparam logic [11:0] REG_LATENCY        = 12'h040;
  localparam logic [11:0] REG_OFFSET         = 12'h050;
  localparam logic [11:0] REG_FRAMES_RX      = 12'h100;
  localparam logic [11:0] REG_CRC_ERRORS     = 12'h110;
  localparam logic [11:0] REG_TRUNCATED      = 12'h120;
  localparam logic [11:0] REG_UNDERRUNS      = 12'h130;
  localparam logic [11:0] REG_RECOVERED      = 12'h140;
  localparam logic [11:0] REG_FRAMES_IN      = 12'h150;
  localparam logic [11:0] REG_FRAMES_OUT     = 12'h154;
  localparam logic [11:0] REG_DISCARDED      = 12'h158;

  localparam logic [31:0] ID_VALUE = 32'h5450_4701;

  // register reset values and writable bits
  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      REG_ID:             return ID_VALUE;
      REG_BB_SC_N:        return 32'd4;
      REG_GUARD:          return 32'd16;
      REG_HOLD_TIME:      return 32'd5880000;
      REG_MARKER_PERIOD:  return 32'd11760;
      REG_SKEW_TOLERANCE: return 32'd16;
      REG_SKEW_MAX:       return 32'd482;
      default:            return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] writable_mask(logic [11:0] address);
    case (address)
      REG_CTRL:           return 32'h0000_00F1;
      REG_BB_SC_N:        return 32'h0000_000F;
      REG_GUARD:          return 32'h0000_00FF;
      REG_HOLD_TIME:      return 32'h007F_FFFF;
      REG_MARKER_PERIOD:  return 32'h00FF_FFFF;
      REG_SKEW_TOLERANCE: return 32'h0000_00FF;
      REG_SKEW_MAX:       return 32'h0000_0FFF;
      default:            return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00) return 0;
    if (address <= REG_SKEW_MAX) return 1;
    if (address >= REG_LATENCY && address < REG_OFFSET + 12'h010) return 1;
    if (address >= REG_FRAMES_RX && address <= REG_DISCARDED) return 1;
    return 0;
  endfunction

  function automatic bit register_read_only(logic [11:0] address);
    return address == REG_ID || address == REG_STATUS ||
           (address >= REG_LATENCY && address < REG_OFFSET + 12'h010);
  endfunction

  // Fibre Channel CRC-32 in line order: bits 31:24 of a word first, each byte least
  // significant bit first. The register itself is kept unreflected.
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [31:0] word);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int b = 3; b >= 0; b--) begin
      for (int i = 0; i < 8; i++) begin
        feedback = next[31] ^ word[8 * b + i];
        next = {next[30:0], 1'b0};
        if (feedback) next = next ^ 32'h04C1_1DB7;
      end
    end
    return next;
  endfunction

  // CRC word sent after the content. Register bit 31 goes on the line first, so it lands in
  // bit 24 of the word, and every byte is the reverse of its register byte.
  function automatic logic [31:0] crc_word(logic [31:0] crc);
    logic [31:0] word;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        word[8 * b + i] = ~crc[8 * b + 7 - i];
      end
    end
    return word;
  endfunction

  localparam logic [31:0] CRC_PRESET  = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  // delimiters
  function automatic logic [7:0] sof_byte(int code);
    case (code)
      0: return 8'h58;
      1: return 8'h57;
      2: return 8'h37;
      3: return 8'h55;
      4: return 8'h35;
      5: return 8'h56;
      6: return 8'h36;
      default: return 8'h17;
    endcase
  endfunction

  function automatic logic [7:0] eof_second(int code);
    case (code)
      2, 5, 7: return 8'h8A;
      default: return 8'h95;
    endcase
  endfunction

  function automatic logic [7:0] eof_third(int code);
    case (code)
      0, 2: return 8'hD5;
      1: return 8'h75;
      3: return 8'hF5;
      4, 5: return 8'h95;
      default: return 8'h99;
    endcase
  endfunction

  function automatic logic [31:0] sof_word(int code);
    return {K28_5, 8'hB5, sof_byte(code), sof_byte(code)};
  endfunction

  function automatic logic [31:0] eof_word(int code);
    return {K28_5, eof_second(code), eof_third(code), eof_third(code)};
  endfunction

  // The PCS may send the other disparity form of an EOF's second character.
  function automatic logic [31:0] eof_other_form(logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (word[23:16] == 8'h95) result[23:16] = 8'hB5;
    else if (word[23:16] == 8'h8A) result[23:16] = 8'hAA;
    return result;
  endfunction

  function automatic int sof_code(logic [31:0] word);
    if (word[31:16] != {K28_5, 8'hB5} || word[15:8] != word[7:0]) return -1;
    for (int code = 0; code < 8; code++)
      if (word[7:0] == sof_byte(code)) return code;
    return -1;
  endfunction

  // Receivers accept both forms of the second character, transmitters send the table's.
  function automatic int eof_code(logic [31:0] word, bit other_forms);
    logic [31:0] table_form;
    table_form = word;
    if (other_forms && word[23:16] == 8'hB5) table_form[23:16] = 8'h95;
    if (other_forms && word[23:16] == 8'hAA) table_form[23:16] = 8'h8A;
    for (int code = 0; code < 8; code++)
      if (table_form == eof_word(code)) return code;
    return -1;
  endfunction

  // counted BB_SCs and BB_SCr, the count followed by its complement
  function automatic logic [31:0] bb_scs_word(int count);
    return {OS_BB_SCS, 8'(count), ~8'(count)};
  endfunction

  function automatic logic [31:0] bb_scr_word(int count);
    return {OS_BB_SCR, 8'(count), 8'(count) ^ 8'hA5};
  endfunction

  function automatic bit bb_sc_good(logic [31:0] word);
    return word[7:0] == ~word[15:8];
  endfunction

  // BB_SCr folds its kind into the check, so that one byte never turns a BB_SCs into it
  function automatic bit bb_scr_good(logic [31:0] word);
    return word[7:0] == (word[15:8] ^ 8'hA5);
  endfunction

  // Counts are compared as signed 8-bit differences
  function automatic int count_ahead(logic [7:0] count, int own);
    return int'($signed(count - 8'(own)));
  endfunction

  // Sets of our own. Every word carries one payload byte and its check byte, the payload
  // XOR 0x5A. The first word of a marker also folds m into its check.
  localparam logic [7:0] SET_CHECK   = 8'h5A;
  localparam logic [7:0] CODE_TIME1  = 8'hE0;
  localparam logic [7:0] CODE_TIME2  = 8'hE8;
  localparam logic [7:0] CODE_SENT1  = 8'hC4;
  localparam logic [7:0] CODE_SENT2  = 8'hCC;
  localparam logic [7:0] CODE_FREED1 = 8'hC0;
  localparam logic [7:0] CODE_FREED2 = 8'hC8;
  localparam logic [7:0] CODE_MARKER1 = 8'hD0;
  localparam logic [7:0] CODE_MARKER2 = 8'hD8;
  localparam logic [7:0] CODE_MARKER3 = 8'hDC;

  function automatic logic [31:0] set_word(logic [7:0] code, logic [7:0] payload);
    return {K28_5, code, payload, payload ^ SET_CHECK};
  endfunction

  function automatic bit set_word_good(logic [31:0] word, logic [7:0] code);
    return word[31:16] == {K28_5, code} && word[7:0] == (word[15:8] ^ SET_CHECK);
  endfunction

  function automatic logic [31:0] time_first(logic [15:0] value);
    return set_word(CODE_TIME1, value[15:8]);
  endfunction

  function automatic logic [31:0] time_second(logic [15:0] value);
    return set_word(CODE_TIME2, value[7:0]);
  endfunction

  function automatic logic [31:0] sent_first(logic [15:0] count);
    return set_word(CODE_SENT1, count[15:8]);
  endfunction

  function automatic logic [31:0] sent_second(logic [15:0] count);
    return set_word(CODE_SENT2, count[7:0]);
  endfunction

  function automatic logic [31:0] freed_first(logic [15:0] count);
    return set_word(CODE_FREED1, count[15:8]);
  endfunction

  function automatic logic [31:0] freed_second(logic [15:0] count);
    return set_word(CODE_FREED2, count[7:0]);
  endfunction

  function automatic logic [31:0] marker_first(logic [23:0] value, bit member);
    return {K28_5, CODE_MARKER1 | 8'(member), value[23:16], value[23:16] ^ SET_CHECK ^ {member, 7'b0}};
  endfunction

  function automatic logic [31:0] marker_second(logic [23:0] value);
    return set_word(CODE_MARKER2, value[15:8]);
  endfunction

  function automatic logic [31:0] marker_third(logic [23:0] value);
    return set_word(CODE_MARKER3, value[7:0]);
  endfunction

  function automatic bit marker_first_good(logic [31:0] word);
    return word[31:17] == {K28_5, 7'b1101_000} && word[7:0] == (word[15:8] ^ SET_CHECK ^ {word[16], 7'b0});
  endfunction

  // A pair or triple counts only when every word is good and they came as consecutive words
  function automatic bit time_good(logic [31:0] first, logic [31:0] second);
    return set_word_good(first, CODE_TIME1) && set_word_good(second, CODE_TIME2);
  endfunction

  function automatic bit marker_good(logic [31:0] first, logic [31:0] second, logic [31:0] third);
    return marker_first_good(first) && set_word_good(second, CODE_MARKER2) && set_word_good(third, CODE_MARKER3);
  endfunction

  function automatic logic [23:0] marker_value(logic [31:0] first, logic [31:0] second, logic [31:0] third);
    return {first[15:8], second[15:8], third[15:8]};
  endfunction

  function automatic logic [15:0] pair_value(logic [31:0] first, logic [31:0] second);
    return {first[15:8], second[15:8]};
  endfunction

  // word kinds
  typedef enum int {
    W_DATA, W_IDLE, W_R_RDY, W_BB_SCS, W_BB_SCR, W_NOS, W_OLS, W_LR, W_LRR,
    W_TIME1, W_TIME2, W_MARKER1, W_MARKER2, W_MARKER3, W_SENT1, W_SENT2, W_FREED1, W_FREED2,
    W_SOF, W_EOF, W_OTHER, W_VIOLATION
  } word_kind_e;

  function automatic word_kind_e classify(logic [31:0] data, logic [3:0] ctrl, bit other_forms);
    if (ctrl == CTRL_DATA) return W_DATA;
    if (ctrl != CTRL_SET || data[31:24] != K28_5) return W_VIOLATION;
    case (data)
      OS_IDLE:   return W_IDLE;
      OS_R_RDY:  return W_R_RDY;
      OS_NOS:    return W_NOS;
      OS_OLS:    return W_OLS;
      OS_LR:     return W_LR;
      OS_LRR:    return W_LRR;
      default: ;
    endcase
    if (data[31:16] == OS_BB_SCS) return W_BB_SCS;
    if (data[31:16] == OS_BB_SCR) return W_BB_SCR;
    // sets of our own go by their code byte alone, their checks are judged where they are used
    case (data[23:16])
      CODE_TIME1:                  return W_TIME1;
      CODE_TIME2:                  return W_TIME2;
      CODE_MARKER1, CODE_MARKER1 | 8'h01: return W_MARKER1;
      CODE_MARKER2:                return W_MARKER2;
      CODE_MARKER3:                return W_MARKER3;
      CODE_SENT1:                  return W_SENT1;
      CODE_SENT2:                  return W_SENT2;
      CODE_FREED1:                 return W_FREED1;
      CODE_FREED2:                 return W_FREED2;
      default: ;
    endcase
    if (sof_code(data) >= 0) return W_SOF;
    if (eof_code(data, other_forms) >= 0) return W_EOF;
    return W_OTHER;
  endfunction

  function automatic string kind_name(word_kind_e kind);
    case (kind)
      W_DATA:    return "data";
      W_IDLE:    return "IDLE";
      W_R_RDY:   return "R_RDY";
      W_BB_SCS:  return "BB_SCs";
      W_BB_SCR:  return "BB_SCr";
      W_NOS:     return "NOS";
      W_OLS:     return "OLS";
      W_LR:      return "LR";
      W_LRR:     return "LRR";
      W_TIME1:   return "TIME first word";
      W_TIME2:   return "TIME second word";
      W_MARKER1: return "MARKER first word";
      W_MARKER2: return "MARKER second word";
      W_MARKER3: return "MARKER third word";
      W_SENT1:   return "SENT first word";
      W_SENT2:   return "SENT second word";
      W_FREED1:  return "FREED first word";
      W_FREED2:  return "FREED second word";
      W_SOF:     return "SOF";
      W_EOF:     return "EOF";
      W_OTHER:   return "unknown ordered set";
      default:   return "code violation";
    endcase
  endfunction

  // Words that may stand between an EOF and the next TIME
  function automatic bit fill_word(word_kind_e kind);
    return kind == W_IDLE || kind == W_R_RDY || kind == W_BB_SCS || kind == W_BB_SCR ||
           kind == W_MARKER1 || kind == W_MARKER2 || kind == W_MARKER3 ||
           kind == W_SENT1 || kind == W_SENT2 || kind == W_FREED1 || kind == W_FREED2;
  endfunction

  // content patterns
  typedef enum int {
    P_RANDOM, P_ZERO, P_ONES, P_ORDERED_SETS, P_COUNT, P_ALTERNATE
  } pattern_e;

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 of every frame carries its tag, so the scoreboard can name any frame it sees.
  function automatic logic [31:0] content_word(int tag, int index, int pattern, logic [31:0] seed);
    logic [31:0] lookalike [8];
    if (index == 0) return {TAG_MARK, tag[23:0]};
    lookalike[0] = OS_IDLE;
    lookalike[1] = OS_R_RDY;
    lookalike[2] = sof_word(index % 8);
    lookalike[3] = eof_word(index % 8);
    lookalike[4] = index[1] ? time_second(index[15:0]) : time_first(index[15:0]);
    lookalike[5] = index[1] ? freed_first(index[15:0]) : marker_first(24'h123456, 1'b1);
    lookalike[6] = OS_NOS;
    lookalike[7] = OS_LR;
    case (pattern)
      P_ZERO:         return 32'h0;
      P_ONES:         return 32'hFFFF_FFFF;
      P_ORDERED_SETS: return lookalike[(index + tag) % 8];
      P_COUNT:        return {tag[15:0], index[15:0]};
      P_ALTERNATE:    return index[0] ? 32'h5555_5555 : 32'hAAAA_AAAA;
      default:        return mix(seed ^ mix(tag * 32'h9E37_79B1 + index));
    endcase
  endfunction

  // frame record
  typedef struct {
    int tag;
    int words;
    int sof;
    int eof;
    int pattern;
    logic [31:0] seed;
    // dispatch
    int state;
    int order;
    longint dispatched;
    int link;
    bit transmitted;
    longint time_cycle;
    longint sof_cycle;
    bit skipped;
    // channel
    bit dropped;
    bit truncated;
    bit damaged;
    bit time_bad;
    bit discard_allowed;
    bit loss_allowed;
    bit reorder_allowed;
    int flip_index;
    logic [31:0] flip_mask;
    int extra_words;
    longint sof_received;
    longint eof_received;
    int rx_words;
    bit sof_delivered;
    bit eof_delivered;
    // output
    longint first_out;
    longint last_out;
    int stalled_at;
    int idle_inside;
    bit held_inside;
    int out_beats;
    bit out_half;
  } frame_t;

  localparam int FS_PREPARED   = 0;
  localparam int FS_DISPATCHED = 1;
  localparam int FS_OUTPUT     = 2;
  localparam int FS_DISCARDED  = 3;
  localparam int FS_LOST       = 4;

  function automatic int frame_beats(int words);
    return (words + 1) / 2;
  endfunction

  // Content word as the far end receives it, with any injected bit error
  function automatic logic [31:0] received_word(frame_t frame, int index);
    logic [31:0] word;
    word = content_word(frame.tag, index, frame.pattern, frame.seed);
    if (frame.damaged && frame.flip_index == index) word = word ^ frame.flip_mask;
    return word;
  endfunction

  // Words that the channel adds after a frame's CRC word
  function automatic logic [31:0] extra_word(frame_t frame, int index);
    return mix(frame.seed ^ 32'h5EED_0000 ^ index);
  endfunction

  // A truncated or lengthened frame also carries its CRC word and any added words as content
  function automatic logic [31:0] received_or_crc(frame_t frame, int index);
    logic [31:0] crc;
    if (index < frame.words) return received_word(frame, index);
    if (index > frame.words) return extra_word(frame, index - frame.words - 1);
    crc = CRC_PRESET;
    for (int i = 0; i < frame.words; i++)
      crc = crc_update(crc, content_word(frame.tag, i, frame.pattern, frame.seed));
    crc = crc_word(crc);
    if (frame.damaged && frame.flip_index == frame.words) crc = crc ^ frame.flip_mask;
    return crc;
  endfunction

  function automatic logic [31:0] frame_crc(frame_t frame);
    logic [31:0] crc;
    crc = CRC_PRESET;
    for (int i = 0; i < frame.words; i++)
      crc = crc_update(crc, content_word(frame.tag, i, frame.pattern, frame.seed));
    return crc_word(crc);
  endfunction

  // Beat on sw_in
  function automatic logic [63:0] input_beat(frame_t frame, int beat);
    logic [31:0] high;
    logic [31:0] low;
    high = content_word(frame.tag, 2 * beat, frame.pattern, frame.seed);
    low = (2 * beat + 1 < frame.words) ? content_word(frame.tag, 2 * beat + 1, frame.pattern, frame.seed) : 32'h0;
    return {high, low};
  endfunction

  // Whether a frame without a good TIME word may leave on either side of another frame,
  // given the cycles in which the two TIME words were taken
  function automatic bit untimed_order_free(longint sent, longint other_sent);
    longint distance;
    distance = (sent > other_sent) ? sent - other_sent : other_sent - sent;
    return distance <= UNTIMED_ORDER_CYCLES;
  endfunction

  // Error flag and EOF code expected on the last beat on sw_out
  function automatic bit output_error(frame_t frame);
    return frame.damaged || frame.truncated || frame.time_bad || frame.eof == EOFA;
  endfunction

  function automatic int output_eof(frame_t frame);
    return frame.truncated ? EOFA : frame.eof;
  endfunction

  // Words of a frame on the link: TIME pair, SOF, content, CRC, EOF
  function automatic int link_frame_words(int words);
    return words + 5;
  endfunction

  // Content rate of four links that carry maximum frames back to back at line rate
  function automatic real full_links_mbytes(real core_period_ns);
    return 4.0 * MAX_BYTES / (MAX_FRAME_SLOTS * LINE_WORD_CYCLES) * 1000.0 / core_period_ns;
  endfunction

endpackage
