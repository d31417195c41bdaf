// Reference model of the compressed page format and the encoding rule

package pce_model_pkg;

  typedef logic [31:0] word_t;
  typedef logic [255:0] beat_t;
  typedef word_t page_t[1024];
  typedef word_t dict_t[64];
  typedef word_t line_t[16];
  typedef logic [1:0] tags_t[16];
  typedef logic [1:0] page_tags_t[1024];
  typedef int codes_t[64];

  localparam logic [15:0] MAGIC = 16'h5043;
  localparam int DICT_WORDS = 64;
  localparam int CLASS_BYTES = 512;
  localparam int LARGEST_CLASS = 9;

  localparam logic [1:0] TAG_ZERO = 2'd0;
  localparam logic [1:0] TAG_NARROW = 2'd1;
  localparam logic [1:0] TAG_DICT = 2'd2;
  localparam logic [1:0] TAG_RAW = 2'd3;

  // Malformed causes, one bit each
  typedef struct packed {
    logic bad_magic;
    logic bad_count;
    logic early_end;
    logic late_end;
    logic tag_size;
    logic bad_index;
  } malformed_t;

  typedef struct packed {
    logic [15:0] magic;
    logic [3:0]  size_class;
    logic [6:0]  count;
    logic [28:0] addr;
    logic [7:0]  tag;
    logic [7:0]  length;
    logic        header_other_zero;
    logic        dict_pad_zero;
    logic        line_upper_zero;
    logic        stream_pad_zero;
    int          expected_beats;
    int          granules;
    malformed_t  malformed;
  } page_info_t;

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // Hash and word classes
  function automatic logic [8:0] word_hash(word_t w);
    return w[8:0] ^ w[17:9] ^ w[26:18] ^ {4'b0, w[31:27]};
  endfunction

  function automatic bit is_short(word_t w);
    return w[31:8] == 24'd0;
  endfunction

  function automatic int dict_find(word_t w, dict_t dict, int count);
    /*verilator no_inline_task*/
    for (int d = 0; d < count && d < DICT_WORDS; d++) begin
      if (dict[d] == w) return d;
    end
    return -1;
  endfunction

  function automatic int tag_width(logic [1:0] tag);
    case (tag)
      TAG_ZERO: return 0;
      TAG_NARROW: return 8;
      TAG_DICT: return 6;
      default: return 32;
    endcase
  endfunction

  // Line assembly from chosen tags and payloads
  function automatic void line_pack(input tags_t tags, input line_t payloads, output int n, output line_t granules);
    /*verilator no_inline_task*/
    logic [543:0] line;
    logic [511:0] payload_bits;
    logic [31:0] tag_bits;
    int bits;
    payload_bits = '0;
    tag_bits = '0;
    bits = 0;
    for (int j = 0; j < 16; j++) begin
      int width;
      width = tag_width(tags[j]);
      tag_bits[2*j +: 2] = tags[j];
      if (width > 0) begin
        logic [511:0] field;
        field = 512'(payloads[j]);
        if (width < 32) field = field & ((512'd1 << width) - 1);
        payload_bits = (payload_bits << width) | field;
      end
      bits += width;
    end
    n = ceil_div(32 + bits, 32);
    line = {payload_bits, tag_bits};
    for (int g = 0; g < 16; g++) begin
      granules[g] = (g < n) ? line[32*g +: 32] : 32'd0;
    end
  endfunction

  function automatic int line_bits(tags_t tags);
    /*verilator no_inline_task*/
    int bits;
    bits = 32;
    for (int j = 0; j < 16; j++) bits += tag_width(tags[j]);
    return bits;
  endfunction

  // Encoding rule of the output page
  function automatic logic [1:0] rule_tag(word_t w, dict_t dict, int count, output int index);
    /*verilator no_inline_task*/
    index = -1;
    if (w == 0) return TAG_ZERO;
    if (is_short(w)) return TAG_NARROW;
    index = dict_find(w, dict, count);
    if (index >= 0) return TAG_DICT;
    return TAG_RAW;
  endfunction

  function automatic void line_encode(input line_t words, input dict_t dict, input int count, output int code,
                                      output int n, output line_t granules);
    /*verilator no_inline_task*/
    tags_t tags;
    line_t payloads;
    for (int j = 0; j < 16; j++) begin
      int index;
      tags[j] = rule_tag(words[j], dict, count, index);
      payloads[j] = (tags[j] == TAG_DICT) ? 32'(index) : words[j];
    end
    line_pack(tags, payloads, n, granules);
    if (n >= 16) begin
      code = 15;
      n = 16;
      granules = words;
    end else begin
      code = n - 1;
    end
  endfunction

  function automatic void page_line(input page_t page, input int i, output line_t words);
    /*verilator no_inline_task*/
    for (int j = 0; j < 16; j++) words[j] = page[16*i + j];
  endfunction

  function automatic int size_class_of(int beats, int headroom);
    int bytes;
    bytes = 32 * beats + headroom;
    if (ceil_div(bytes, CLASS_BYTES) > LARGEST_CLASS) return LARGEST_CLASS;
    return ceil_div(bytes, CLASS_BYTES);
  endfunction

  function automatic bit headroom_short_of(int beats, int headroom);
    return 32 * beats + headroom > LARGEST_CLASS * CLASS_BYTES;
  endfunction

  function automatic beat_t header_beat(int size_class, int count, logic [28:0] addr, logic [7:0] tag, int length);
    /*verilator no_inline_task*/
    beat_t beat;
    beat = '0;
    beat[15:0] = MAGIC;
    beat[19:16] = 4'(size_class);
    beat[26:20] = 7'(count);
    beat[60:32] = addr;
    beat[71:64] = tag;
    beat[79:72] = 8'(length);
    return beat;
  endfunction

  // Header, line-size table, dictionary and granule stream
  function automatic void page_assemble(input beat_t header, input codes_t codes, input dict_t dict, input int count,
                                        input word_t stream[$], output beat_t beats[$]);
    /*verilator no_inline_task*/
    beat_t beat;
    beats.delete();
    beats.push_back(header);
    beat = '0;
    for (int i = 0; i < 64; i++) beat[4*i +: 4] = 4'(codes[i]);
    beats.push_back(beat);
    for (int b = 0; b < ceil_div(count, 8); b++) begin
      beat = '0;
      for (int g = 0; g < 8; g++) begin
        if (8*b + g < count && 8*b + g < DICT_WORDS) beat[32*g +: 32] = dict[8*b + g];
      end
      beats.push_back(beat);
    end
    for (int b = 0; b < ceil_div(stream.size(), 8); b++) begin
      beat = '0;
      for (int g = 0; g < 8; g++) begin
        if (8*b + g < stream.size()) beat[32*g +: 32] = stream[8*b + g];
      end
      beats.push_back(beat);
    end
  endfunction

  // The output page that the encoding rule gives for a dictionary and headroom
  function automatic void page_pack(input page_t page, input dict_t dict, input int count, input int headroom,
                                    input logic [28:0] addr, input logic [7:0] tag, output beat_t beats[$],
                                    output int size_class, output bit headroom_short);
    /*verilator no_inline_task*/
    codes_t codes;
    word_t stream[$];
    int length;
    stream.delete();
    for (int i = 0; i < 64; i++) begin
      line_t words;
      line_t granules;
      int n;
      page_line(page, i, words);
      line_encode(words, dict, count, codes[i], n, granules);
      for (int g = 0; g < n; g++) stream.push_back(granules[g]);
    end
    length = 2 + ceil_div(count, 8) + ceil_div(stream.size(), 8);
    size_class = size_class_of(length, headroom);
    headroom_short = headroom_short_of(length, headroom);
    page_assemble(header_beat(size_class, count, addr, tag, length), codes, dict, count, stream, beats);
  endfunction

  function automatic word_t beat_granule(const ref beat_t beats[$], input int index);
    if (index / 8 >= beats.size()) return 32'd0;
    return beats[index / 8][32*(index % 8) +: 32];
  endfunction

  // Decode of one line from its granules
  function automatic void line_decode(input line_t granules, input int code, input dict_t dict, input int count,
                                      output line_t words, output tags_t tags, output bit size_ok,
                                      output bit index_ok, output bit upper_zero);
    /*verilator no_inline_task*/
    logic [543:0] line;
    logic [543:0] payload_bits;
    int n;
    size_ok = 1;
    index_ok = 1;
    upper_zero = 1;
    if (code == 15) begin
      words = granules;
      for (int j = 0; j < 16; j++) tags[j] = TAG_RAW;
      return;
    end
    n = code + 1;
    line = '0;
    for (int g = 0; g < n; g++) line[32*g +: 32] = granules[g];
    for (int j = 0; j < 16; j++) tags[j] = line[2*j +: 2];
    payload_bits = line >> 32;
    for (int j = 15; j >= 0; j--) begin
      int width;
      word_t field;
      width = tag_width(tags[j]);
      field = (width == 32) ? payload_bits[31:0] : (payload_bits[31:0] & ((32'd1 << width) - 1));
      if (width > 0) payload_bits = payload_bits >> width;
      case (tags[j])
        TAG_ZERO: words[j] = 32'd0;
        TAG_NARROW: words[j] = field;
        TAG_DICT: begin
          if (int'(field) < count && int'(field) < DICT_WORDS) begin
            words[j] = dict[field];
          end else begin
            words[j] = 32'd0;
            index_ok = 0;
          end
        end
        default: words[j] = field;
      endcase
    end
    size_ok = ceil_div(line_bits(tags), 32) == n;
    upper_zero = payload_bits == 0;
  endfunction

  // Decode of a whole page, as received up to and including its last beat
  function automatic void page_decode(const ref beat_t beats[$], output page_t page, output dict_t dict,
                                      output page_tags_t tags, output codes_t codes, output page_info_t info);
    /*verilator no_inline_task*/
    beat_t header;
    int count;
    int dict_beats;
    int stream_start;
    int position;
    info = '0;
    for (int k = 0; k < 1024; k++) begin
      page[k] = 32'd0;
      tags[k] = TAG_ZERO;
    end
    for (int d = 0; d < DICT_WORDS; d++) dict[d] = 32'd0;
    for (int i = 0; i < 64; i++) codes[i] = 0;
    header = (beats.size() > 0) ? beats[0] : '0;
    info.magic = header[15:0];
    info.size_class = header[19:16];
    info.count = header[26:20];
    info.addr = header[60:32];
    info.tag = header[71:64];
    info.length = header[79:72];
    info.header_other_zero = header[31:27] == 0 && header[63:61] == 0 && header[255:80] == 0;
    info.malformed.bad_magic = info.magic != MAGIC;
    info.malformed.bad_count = info.count > DICT_WORDS;
    count = info.count;
    dict_beats = ceil_div(count, 8);
    if (beats.size() > 1) begin
      for (int i = 0; i < 64; i++) codes[i] = beats[1][4*i +: 4];
    end
    info.dict_pad_zero = 1;
    for (int g = 0; g < 8 * dict_beats; g++) begin
      word_t w;
      w = beat_granule(beats, 16 + g);
      if (g < count && g < DICT_WORDS) dict[g] = w;
      else if (w != 0) info.dict_pad_zero = 0;
    end
    info.granules = 0;
    for (int i = 0; i < 64; i++) info.granules += codes[i] + 1;
    info.expected_beats = 2 + dict_beats + ceil_div(info.granules, 8);
    if (!info.malformed.bad_magic && !info.malformed.bad_count) begin
      info.malformed.early_end = beats.size() < info.expected_beats;
      info.malformed.late_end = beats.size() > info.expected_beats;
    end
    stream_start = 8 * (2 + dict_beats);
    position = stream_start;
    info.line_upper_zero = 1;
    for (int i = 0; i < 64; i++) begin
      line_t granules;
      line_t words;
      tags_t line_tags;
      bit size_ok;
      bit index_ok;
      bit upper_zero;
      for (int g = 0; g < 16; g++) granules[g] = (g <= codes[i]) ? beat_granule(beats, position + g) : 32'd0;
      line_decode(granules, codes[i], dict, count, words, line_tags, size_ok, index_ok, upper_zero);
      if (position + codes[i] + 1 > 8 * beats.size()) begin
        for (int j = 0; j < 16; j++) begin
          words[j] = 32'd0;
          line_tags[j] = TAG_ZERO;
        end
      end else begin
        if (!size_ok) info.malformed.tag_size = 1;
        if (!index_ok) info.malformed.bad_index = 1;
        if (!upper_zero) info.line_upper_zero = 0;
      end
      for (int j = 0; j < 16; j++) begin
        page[16*i + j] = words[j];
        tags[16*i + j] = line_tags[j];
      end
      position += codes[i] + 1;
    end
    info.stream_pad_zero = 1;
    for (int g = position; g < 8 * beats.size(); g++) begin
      if (beat_granule(beats, g) != 0) info.stream_pad_zero = 0;
    end
  endfunction

  function automatic bit is_malformed(malformed_t m);
    return m != '0;
  endfunction

  function automatic string malformed_text(malformed_t m);
    /*verilator no_inline_task*/
    string text;
    text = "";
    if (m.bad_magic) text = {text, " bad magic"};
    if (m.bad_count) text = {text, " dictionary count over 64"};
    if (m.early_end) text = {text, " early end"};
    if (m.late_end) text = {text, " late end"};
    if (m.tag_size) text = {text, " tags against line size"};
    if (m.bad_index) text = {text, " dictionary index past count"};
    return text;
  endfunction

  // Occurrences of a word in a page
  function automatic int page_occurrences(const ref page_t page, input word_t w);
    /*verilator no_inline_task*/
    int total;
    total = 0;
    for (int k = 0; k < 1024; k++) begin
      if (page[k] == w) total++;
    end
    return total;
  endfunction

  // Dictionary size where the encoding rule leaves no choice, else -1. Counts never exceed the truth, so a page
  // without a repeated wide word gets none. Every repeated word joins when no two wide words share a bucket (no chain,
  // so nothing is dropped), there are at most 64 of them, and the dictionary queue cannot fill: at most 8 words, or
  // all in one count-table bank, which sends at most one word a cycle. A capped build is the caller's case.
  function automatic int fixed_dict_count(const ref page_t page);
    /*verilator no_inline_task*/
    int seen[word_t];
    bit [511:0] buckets;
    bit [3:0] banks;
    bit shared;
    int repeated;
    buckets = '0;
    banks = '0;
    shared = 0;
    repeated = 0;
    for (int k = 0; k < 1024; k++) begin
      if (is_short(page[k])) continue;
      if (seen.exists(page[k])) seen[page[k]]++;
      else seen[page[k]] = 1;
    end
    foreach (seen[w]) begin
      logic [8:0] bucket;
      bucket = word_hash(w);
      if (buckets[bucket]) shared = 1;
      buckets[bucket] = 1;
      if (seen[w] >= 2) begin
        repeated++;
        banks[bucket[1:0]] = 1;
      end
    end
    if (repeated == 0) return 0;
    if (shared || repeated > DICT_WORDS) return -1;
    if (repeated > 8 && $countones(banks) > 1) return -1;
    return repeated;
  endfunction

  // Output page check against the input page.
  // Returns "" when the page is right, else the first fault found.
  function automatic string output_check(const ref beat_t beats[$], input page_t expected, input int headroom,
                                         input int headroom_other, input logic [28:0] addr, input logic [7:0] tag,
                                         input bit encode_capped, output int size_class, output int count,
                                         output bit headroom_short);
    /*verilator no_inline_task*/
    page_t decoded;
    dict_t dict;
    page_tags_t tags;
    codes_t codes;
    page_info_t info;
    int length;
    int chosen_headroom;
    bit [511:0] buckets;

    length = beats.size();
    page_decode(beats, decoded, dict, tags, codes, info);
    size_class = info.size_class;
    count = info.count;
    headroom_short = 0;

    // Header
    if (info.magic != MAGIC) return $sformatf("header magic 0x%04h", info.magic);
    if (info.count > DICT_WORDS) return $sformatf("dictionary count %0d", info.count);
    if (info.addr != addr) return $sformatf("header address 0x%07h, descriptor gave 0x%07h", info.addr, addr);
    if (info.tag != tag) return $sformatf("header tag 0x%02h, descriptor gave 0x%02h", info.tag, tag);
    if (int'(info.length) != length) return $sformatf("header length %0d, page sent %0d beats", info.length, length);
    if (!info.header_other_zero) return "header bits outside the fields are not 0";
    if (is_malformed(info.malformed)) return {"output page is malformed:", malformed_text(info.malformed)};
    if (!info.dict_pad_zero) return "unused dictionary granule is not 0";
    if (!info.line_upper_zero) return "bits above an encoded line's payload are not 0";
    if (!info.stream_pad_zero) return "padding granule of the last beat is not 0";

    // Dictionary rules
    buckets = '0;
    for (int d = 0; d < count; d++) begin
      int seen;
      logic [8:0] bucket;
      if (dict[d] == 0) return $sformatf("dictionary word %0d is zero", d);
      if (is_short(dict[d])) return $sformatf("dictionary word %0d (0x%08h) is narrow", d, dict[d]);
      seen = page_occurrences(expected, dict[d]);
      if (seen < 2) return $sformatf("dictionary word %0d (0x%08h) occurs %0d times in the page", d, dict[d], seen);
      bucket = word_hash(dict[d]);
      if (buckets[bucket]) return $sformatf("dictionary word %0d (0x%08h) shares bucket 0x%03h", d, dict[d], bucket);
      buckets[bucket] = 1;
    end

    // Decode back
    for (int k = 0; k < 1024; k++) begin
      if (decoded[k] != expected[k]) begin
        return $sformatf("decoded word %0d (line %0d) is 0x%08h, input page has 0x%08h", k, k / 16, decoded[k],
                         expected[k]);
      end
    end

    // Size class from either headroom the page may have taken
    chosen_headroom = headroom;
    if (size_class_of(length, headroom) != int'(info.size_class)) chosen_headroom = headroom_other;
    if (size_class_of(length, chosen_headroom) != int'(info.size_class)) begin
      return $sformatf("size class %0d, %0d beats with headroom %0d give %0d", info.size_class, length, headroom,
                       size_class_of(length, headroom));
    end
    headroom_short = headroom_short_of(length, chosen_headroom);

    if (!encode_capped) begin
      beat_t predicted[$];
      int predicted_class;
      bit predicted_short;
      page_pack(expected, dict, count, chosen_headroom, addr, tag, predicted, predicted_class, predicted_short);
      if (predicted.size() != length) return $sformatf("page sent %0d beats, model gives %0d", length, predicted.size());
      for (int b = 0; b < length; b++) begin
        if (beats[b] != predicted[b]) begin
          for (int g = 0; g < 8; g++) begin
            if (beats[b][32*g +: 32] != predicted[b][32*g +: 32]) begin
              return $sformatf("beat %0d granule %0d is 0x%08h, model gives 0x%08h", b, g, beats[b][32*g +: 32],
                               predicted[b][32*g +: 32]);
            end
          end
        end
      end
      return "";
    end

    // Encode cap reached: a dictionary word may be coded raw, everything else follows the rule
    for (int i = 0; i < 64; i++) begin
      tags_t worst;
      for (int j = 0; j < 16; j++) begin
        int index;
        logic [1:0] rule;
        word_t w;
        w = expected[16*i + j];
        rule = rule_tag(w, dict, count, index);
        worst[j] = (rule == TAG_DICT) ? TAG_RAW : rule;
        if (codes[i] != 15) begin
          if (rule == TAG_DICT && tags[16*i + j] == TAG_RAW) continue;
          if (tags[16*i + j] != rule) begin
            return $sformatf("line %0d word %0d (0x%08h) has tag %0d, the rule gives %0d", i, j, w, tags[16*i + j],
                             rule);
          end
        end
      end
      if (codes[i] == 15 && ceil_div(line_bits(worst), 32) < 16) begin
        return $sformatf("line %0d is sent raw but needs fewer than 16 granules", i);
      end
    end
    return "";
  endfunction

endpackage
