// Test pages of the engine's bench

package pce_pages_pkg;

  import pce_model_pkg::*;

  typedef enum int {
    PAGE_ZERO,
    PAGE_ONE_WORD,
    PAGE_POINTERS,
    PAGE_RANDOM,
    PAGE_FEW_REPEATS,
    PAGE_MANY_REPEATS,
    PAGE_COMPRESSIBLE,
    PAGE_BUCKET_PAIR,
    PAGE_LINE_EDGES,
    PAGE_INCOMPRESSIBLE,
    PAGE_BANK_CROWD,
    PAGE_MIXED,
    PAGE_BANK_PAIRS,
    PAGE_NEAR_PAIRS,
    PAGE_LATE_LOOKUPS,
    PAGE_LAST_RETRY,
    PAGE_SATURATED,
    PAGE_NARROW_FIRST,
    PAGE_LANE_REPEATS
  } page_kind_t;

  localparam word_t FLOAT_ONE = 32'h3F80_0000;

  function automatic string page_kind_name(int kind);
    case (kind)
      PAGE_ZERO: return "zero";
      PAGE_ONE_WORD: return "one repeated word";
      PAGE_POINTERS: return "pointers";
      PAGE_RANDOM: return "random words";
      PAGE_FEW_REPEATS: return "distinct words with a few repeats";
      PAGE_MANY_REPEATS: return "more than 64 repeated words";
      PAGE_COMPRESSIBLE: return "compressible";
      PAGE_BUCKET_PAIR: return "two candidates in one bucket";
      PAGE_LINE_EDGES: return "lines at the raw limit";
      PAGE_INCOMPRESSIBLE: return "incompressible";
      PAGE_BANK_CROWD: return "one crowded count-table bank";
      PAGE_BANK_PAIRS: return "pairs of equal lines in one bank";
      PAGE_NEAR_PAIRS: return "words twice a few words apart";
      PAGE_LATE_LOOKUPS: return "lookups of one bank at line ends";
      PAGE_LAST_RETRY: return "a retry as each lane's last probe";
      PAGE_SATURATED: return "two words of one bank past the count limit";
      PAGE_NARROW_FIRST: return "narrow word 15 before long payloads";
      PAGE_LANE_REPEATS: return "lookups repeated in a lane's next lines";
      default: return "mixed lines";
    endcase
  endfunction

  localparam int STYLE_RULE = 0;
  localparam int STYLE_MIXED = 1;

  class page_source;

    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    // Random numbers, xorshift64*, so that stimulus repeats in every simulator
    static function void seed(longint unsigned value);
      state = value * 64'h2545_F491_4F6C_DD1D + 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    static function logic [31:0] next();
      longint unsigned x;
      x = state;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      state = x;
      x = x * 64'h2545_F491_4F6C_DD1D;
      return x[63:32];
    endfunction

    static function int unsigned below(int unsigned n);
      if (n == 0) return 0;
      return next() % n;
    endfunction

    static function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    // Words that are neither zero nor narrow
    static function word_t wide_word();
      word_t w;
      do w = next(); while (is_short(w));
      return w;
    endfunction

    static function word_t narrow_word();
      return 32'(1 + below(255));
    endfunction

    // A wide word with a chosen hash bucket
    static function word_t word_in_bucket(logic [8:0] bucket);
      word_t w;
      w = wide_word();
      w[8:0] = bucket ^ w[17:9] ^ w[26:18] ^ {4'b0, w[31:27]};
      return w;
    endfunction

    static function void shuffle(ref page_t page);
      for (int k = 1023; k > 0; k--) begin
        int other;
        word_t held;
        other = below(k + 1);
        held = page[k];
        page[k] = page[other];
        page[other] = held;
      end
    endfunction

    static function void fill_distinct(ref page_t page, input int first, input int last);
      for (int k = first; k <= last; k++) page[k] = wide_word();
    endfunction

    // Wide words of count-table bank 0, each in a home row of its own
    static function void bank_words(output word_t words[64]);
      int rows[$];
      for (int r = 0; r < 128; r++) rows.push_back(r);
      for (int n = 0; n < 64; n++) begin
        int pick;
        pick = below(rows.size());
        words[n] = word_in_bucket({7'(rows[pick]), 2'b00});
        rows.delete(pick);
      end
    endfunction

    static function void make(input int kind, output page_t page);
      for (int k = 0; k < 1024; k++) page[k] = 32'd0;
      case (kind)
        PAGE_ZERO: ;

        PAGE_ONE_WORD: begin
          for (int k = 0; k < 1024; k++) page[k] = FLOAT_ONE;
        end

        // 64-bit pointers into one region: the upper halves are equal
        PAGE_POINTERS: begin
          word_t upper;
          word_t base;
          upper = 32'h0000_7F00 | 32'(below(256));
          base = wide_word() & 32'hFFF0_0000;
          for (int k = 0; k < 512; k++) begin
            page[2*k] = base + 32'(64 * k) + 32'(8 * below(8));
            page[2*k + 1] = upper;
          end
        end

        PAGE_RANDOM: fill_distinct(page, 0, 1023);

        // 64 words twice among 896 distinct ones
        PAGE_FEW_REPEATS: begin
          fill_distinct(page, 0, 959);
          for (int k = 0; k < 64; k++) page[960 + k] = page[k];
          shuffle(page);
        end

        PAGE_MANY_REPEATS: begin
          word_t pool[100];
          for (int p = 0; p < 100; p++) pool[p] = wide_word();
          for (int k = 0; k < 1024; k++) page[k] = (k < 1000) ? pool[k % 100] : wide_word();
          shuffle(page);
        end

        PAGE_COMPRESSIBLE: begin
          word_t pool[20];
          for (int p = 0; p < 20; p++) pool[p] = wide_word();
          for (int k = 0; k < 1024; k++) begin
            int pick;
            pick = below(10);
            if (pick < 4) page[k] = 32'd0;
            else if (pick < 7) page[k] = narrow_word();
            else if (pick < 9) page[k] = pool[below(20)];
            else page[k] = wide_word();
          end
        end

        // Words A and B share a bucket, and both occur often enough to be chosen
        PAGE_BUCKET_PAIR: begin
          logic [8:0] bucket;
          word_t first;
          word_t second;
          bucket = 9'(next());
          first = word_in_bucket(bucket);
          do second = word_in_bucket(bucket); while (second == first);
          fill_distinct(page, 0, 1023);
          for (int k = 0; k < 40; k++) begin
            page[k] = first;
            page[40 + k] = second;
          end
          shuffle(page);
        end

        // 15 raw words and one narrow, dictionary or zero word, and the largest encoded line
        PAGE_LINE_EDGES: begin
          word_t common;
          common = wide_word();
          fill_distinct(page, 0, 1023);
          for (int i = 0; i < 64; i++) begin
            int spot;
            spot = 16 * i + below(16);
            case (i % 5)
              0: page[spot] = narrow_word();
              1: page[spot] = common;
              2: page[spot] = 32'd0;
              3: begin
                page[16*i + 3] = 32'd0;
                page[16*i + 11] = 32'd0;
              end
              default: begin
                page[16*i + 5] = 32'd0;
                page[16*i + 6] = narrow_word();
              end
            endcase
          end
        end

        // 63 random lines and one short line, class 9
        PAGE_INCOMPRESSIBLE: begin
          int short_line;
          short_line = below(64);
          fill_distinct(page, 0, 1023);
          for (int j = 0; j < 16; j++) page[16*short_line + j] = 32'd0;
        end

        // Every word in bank 0 and in eight home rows, so chains form and the pending buffer fills
        PAGE_BANK_CROWD: begin
          word_t pool[256];
          for (int p = 0; p < 256; p++) pool[p] = word_in_bucket({7'(p % 8), 2'b00});
          for (int k = 0; k < 1024; k++) page[k] = pool[below(256)];
        end

        // Lines 2q and 2q + 1 hold the same 16 words in the same order, so neighbouring lanes probe one row in
        // consecutive cycles, and every lane's window fills while it waits for bank 0
        PAGE_BANK_PAIRS: begin
          word_t words[64];
          bank_words(words);
          for (int n = 0; n < 64; n++) begin
            page[32 * (n / 16) + n % 16] = words[n];
            page[32 * (n / 16) + 16 + n % 16] = words[n];
          end
        end

        // At four lanes, lane 1's first eight lines are full of wide words, so that its window holds about ten
        // entries, and two words of each come twice a few words apart, so that the second copy often arrives while
        // the first one's probe is out. The other words are single, in banks 1 to 3. The other lines hold one word
        // twice at random places.
        PAGE_NEAR_PAIRS: begin
          word_t words[64];
          logic [511:0] used;
          int next_word;
          bank_words(words);
          used = '0;
          for (int n = 0; n < 64; n++) used[word_hash(words[n])] = 1;
          next_word = 0;
          for (int i = 0; i < 64; i++) begin
            if (i % 4 == 1 && i < 32) begin
              bit [15:0] taken;
              taken = '0;
              for (int r = 0; r < 2; r++) begin
                int first;
                int second;
                do begin
                  first = below(16);
                  second = first + 3 + below(6);
                end while (second > 15 || taken[first] || taken[second]);
                taken[first] = 1;
                taken[second] = 1;
                page[16*i + first] = words[next_word];
                page[16*i + second] = words[next_word];
                next_word++;
              end
              for (int j = 0; j < 16; j++) begin
                logic [8:0] bucket;
                if (taken[j]) continue;
                do bucket = {7'(next()), 2'(1 + j % 3)}; while (used[bucket]);
                used[bucket] = 1;
                page[16*i + j] = word_in_bucket(bucket);
              end
            end else if (next_word < 64) begin
              int first;
              int second;
              first = below(15);
              second = first + 1 + below(15 - first);
              page[16*i + first] = words[next_word];
              page[16*i + second] = words[next_word];
              next_word++;
            end
          end
        end

        // At four lanes, a lane's second line ends with two dictionary words of count-table bank 0 and its fourth
        // line with fourteen, while the lines before them have nothing to look up. The words take the window's
        // entries in order, and the answers come one every 4 cycles, so the highest entry is answered last. Each
        // word is in lanes k and k + 2.
        PAGE_LATE_LOOKUPS: begin
          word_t words[64];
          bank_words(words);
          for (int i = 0; i < 64; i++) page[16*i + below(16)] = narrow_word();
          for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 16; j++) begin
              word_t w;
              w = words[(16 * k + j) % 32];
              if (j < 2) page[16*(4 + k) + 14 + j] = w;
              else page[16*(12 + k) + j] = w;
            end
          end
        end

        // At four lanes, lane 3's last line holds the second copy of a word whose home row another word took before
        // it, so the lane's last probe comes back for a retry at depth 2. The other lanes end alike.
        PAGE_LAST_RETRY: begin
          logic [511:0] used;
          used = '0;
          for (int k = 0; k < 4; k++) begin
            logic [8:0] bucket;
            word_t first;
            word_t second;
            // Home rows below 64, clear of the free rows that chains take from the top
            do bucket = {1'b0, 8'(next())}; while (used[bucket]);
            used[bucket] = 1;
            first = word_in_bucket(bucket);
            do second = word_in_bucket(bucket); while (second == first);
            page[16*k] = first;
            page[16*(4 + k)] = second;
            page[16*(60 + k) + below(16)] = second;
          end
        end

        // Two wide words of count-table bank 0 fill the page, 700 and 300 times, so both counts pass 255 and
        // saturate. The last 24 words are narrow.
        PAGE_SATURATED: begin
          word_t first;
          word_t second;
          first = word_in_bucket({7'(below(64)), 2'b00});
          second = word_in_bucket({7'(64 + below(64)), 2'b00});
          for (int k = 0; k < 1024; k++) page[k] = (k < 700) ? first : (k < 1000) ? second : narrow_word();
          shuffle(page);
        end

        // Word 15 of every line is narrow, and so the first one decoded. Below it the lines take turns: 13 raw words
        // and two narrow ones (15 granules), a repeated word among narrow and zero words, and half raw, half narrow.
        PAGE_NARROW_FIRST: begin
          word_t common;
          common = wide_word();
          for (int i = 0; i < 64; i++) begin
            page[16*i + 15] = narrow_word();
            for (int j = 0; j < 15; j++) begin
              case (i % 3)
                0: page[16*i + j] = (j == 4 || j == 11) ? narrow_word() : wide_word();
                1: page[16*i + j] = (j % 3 == 0) ? common : (j % 3 == 1) ? narrow_word() : 32'd0;
                default: page[16*i + j] = (j % 2 == 0) ? wide_word() : narrow_word();
              endcase
            end
          end
        end

        // At four lanes, lines 0, 4, 8 and 12 of lane 0 hold the same 14 words of count-table bank 0 in turned
        // orders, and the other lanes' lines hold them once more each. Encode lookups of bank 0 are answered one
        // every 4 cycles, so a word of the next line lands on a window entry that still waits for its answer.
        PAGE_LANE_REPEATS: begin
          word_t words[64];
          bank_words(words);
          for (int i = 0; i < 64; i++) begin
            for (int j = 0; j < 14; j++) begin
              if (i % 4 == 0 && i < 16) page[16*i + j] = words[(j + 3 * (i / 4)) % 14];
              else if (i == 1 || i == 2 || i == 3) page[16*i + j] = words[j];
            end
            page[16*i + 14] = narrow_word();
          end
        end

        default: begin
          word_t pool[128];
          int pool_size;
          pool_size = 1 + below(128);
          for (int p = 0; p < pool_size; p++) pool[p] = (below(8) == 0) ? word_in_bucket(9'(below(8))) :
                                                                             wide_word();
          for (int i = 0; i < 64; i++) begin
            int style;
            style = below(8);
            for (int j = 0; j < 16; j++) begin
              word_t w;
              case (style)
                0: w = 32'd0;
                1: w = (below(2) == 0) ? 32'd0 : narrow_word();
                2: w = pool[below(pool_size)];
                3: w = wide_word();
                4: w = (j == 7) ? narrow_word() : wide_word();
                5: w = (below(3) == 0) ? pool[below(pool_size)] : wide_word();
                default: begin
                  int pick;
                  pick = below(4);
                  w = (pick == 0) ? 32'd0 : (pick == 1) ? narrow_word() : (pick == 2) ? pool[below(pool_size)] :
                                                                                       wide_word();
                end
              endcase
              page[16*i + j] = w;
            end
          end
        end
      endcase
    endfunction

    // Old dictionary of an input page: some of its words, repeated ones first
    static function void old_dictionary(input page_t page, input bit strange, output dict_t dict, output int count);
      int seen[word_t];
      word_t repeated[$];
      word_t single[$];
      int limit;
      for (int d = 0; d < DICT_WORDS; d++) dict[d] = 32'd0;
      for (int k = 0; k < 1024; k++) begin
        if (seen.exists(page[k])) seen[page[k]]++;
        else seen[page[k]] = 1;
      end
      foreach (seen[w]) begin
        if (is_short(w)) continue;
        if (seen[w] > 1) repeated.push_back(w);
        else single.push_back(w);
      end
      limit = below(DICT_WORDS + 1);
      count = 0;
      while (count < limit && repeated.size() > 0) begin
        int pick;
        pick = below(repeated.size());
        dict[count] = repeated[pick];
        repeated.delete(pick);
        count++;
      end
      while (strange && count < limit && count < 60) begin
        int pick;
        pick = below(4);
        if (pick == 0) dict[count] = 32'd0;
        else if (pick == 1) dict[count] = narrow_word();
        else if (pick == 2 && count > 0) dict[count] = dict[below(count)];
        else if (single.size() > 0) dict[count] = single[below(single.size())];
        else dict[count] = wide_word();
        count++;
      end
    endfunction

    // Input page composition, with a choice of formats where the decoder allows one
    static function void compose(input page_t page, input dict_t dict, input int count, input int style,
                                         input int padded_line, input int bad_index_line, output beat_t beats[$]);
      codes_t codes;
      word_t stream[$];
      beat_t header;
      stream.delete();
      for (int i = 0; i < 64; i++) begin
        line_t words;
        tags_t tags;
        line_t payloads;
        line_t granules;
        int n;
        bit raw;
        page_line(page, i, words);
        for (int j = 0; j < 16; j++) begin
          int index;
          tags[j] = rule_tag(words[j], dict, count, index);
          payloads[j] = (tags[j] == TAG_DICT) ? 32'(index) : words[j];
          if (style == STYLE_MIXED) begin
            int pick;
            int found;
            pick = below(8);
            found = dict_find(words[j], dict, count);
            if (found >= 0 && pick == 2) begin
              tags[j] = TAG_DICT;
              payloads[j] = 32'(found);
            end
            else if (tags[j] == TAG_ZERO && pick == 0) tags[j] = TAG_NARROW;
            else if (tags[j] == TAG_ZERO && pick == 1) tags[j] = TAG_RAW;
            else if (tags[j] == TAG_NARROW && pick == 0) tags[j] = TAG_RAW;
            else if (tags[j] == TAG_DICT && pick == 0) tags[j] = TAG_RAW;
            if (tags[j] != TAG_DICT) payloads[j] = words[j];
          end
        end
        if (i == bad_index_line) begin
          tags[0] = TAG_DICT;
          payloads[0] = 32'(count);
        end
        line_pack(tags, payloads, n, granules);
        raw = n >= 16;
        if (style == STYLE_MIXED && below(16) == 0 && i != padded_line && i != bad_index_line) raw = 1;
        if (i == padded_line && n < 15) begin
          granules[n] = 32'd0;
          n = n + 1;
          raw = 0;
        end
        if (raw) begin
          codes[i] = 15;
          for (int j = 0; j < 16; j++) stream.push_back(words[j]);
        end else begin
          codes[i] = n - 1;
          for (int g = 0; g < n; g++) stream.push_back(granules[g]);
        end
      end
      header = header_beat(below(16), count, 29'(next()), 8'(next()), below(256));
      if (style == STYLE_MIXED) begin
        header[31:27] = 5'(next());
        header[63:61] = 3'(next());
        for (int g = 80; g < 256; g += 32) header[g +: 32] = next();
      end
      page_assemble(header, codes, dict, count, stream, beats);
    endfunction

  endclass

endpackage
