package tess_tb_pkg;

  // the testbench's own time unit and precision, so that no simulator default applies
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ITEM_CONFIG = 0;
  localparam int ITEM_CURVE = 1;

  // ring opcodes and registers
  localparam int OPCODE_WRITE = 0;
  localparam int OPCODE_READ = 1;
  localparam int OPCODE_SNAPSHOT = 2;
  localparam int OPCODE_NOP = 3;

  localparam int REG_TOLERANCE = 0;
  localparam int REG_CLAMP = 1;
  localparam int REG_ENABLE = 2;
  localparam int REG_CURVES = 3;
  localparam int REG_VERTICES = 4;
  localparam int REG_STALLS = 5;
  localparam int REG_STATUS = 6;

  function automatic logic [47:0] ring_word(int opcode, bit response, int hops, int address,
                                            logic [31:0] data);
    logic [47:0] word;
    word = '0;
    word[47:45] = opcode[2:0];
    word[44] = response;
    word[43:40] = hops[3:0];
    word[39:36] = address[3:0];
    word[31:0] = data;
    return word;
  endfunction

  // reads every case file of a run into one store, so that a curve is known by one index
  class case_store;
    string file_name[$];
    int file_first_item[$];
    int file_last_item[$];

    int item_kind[$];
    int item_index[$];

    logic [31:0] config_tolerance[$];
    logic [31:0] config_clamp[$];
    logic [31:0] config_enable[$];

    logic [255:0] curve_data[$];
    logic [15:0] curve_tag[$];
    int curve_count[$];
    int curve_first_vertex[$];
    int curve_item[$];

    // a curve sent across a configuration switch may come out under the set before it instead
    int curve_was_count[$];
    int curve_was_first_vertex[$];

    logic [63:0] vertex[$];

    string section_name[$];
    int section_file[$];
    int section_first_item[$];
    int section_last_item[$];

    string error;

    function automatic bit is_hex(string text, int digits);
      if (text.len() != digits) begin
        return 0;
      end
      for (int i = 0; i < text.len(); i++) begin
        byte c;
        c = text[i];
        if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic bit is_decimal(string text);
      if (text.len() == 0 || text.len() > 5) begin
        return 0;
      end
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] < "0" || text[i] > "9") begin
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic void split(string line, ref string words[$]);
      string word;
      words.delete();
      word = "";
      for (int i = 0; i < line.len(); i++) begin
        byte c;
        c = line[i];
        if (c == " " || c == "\t" || c == "\n" || c == 8'h0d) begin
          if (word.len() > 0) begin
            words.push_back(word);
          end
          word = "";
        end else begin
          word = {word, string'(c)};
        end
      end
      if (word.len() > 0) begin
        words.push_back(word);
      end
    endfunction

    function automatic logic [255:0] hex_value(string text);
      logic [255:0] value;
      value = '0;
      void'($sscanf(text, "%h", value));
      return value;
    endfunction

    // last control point of a record, as the vertex k = n carries it
    function automatic logic [47:0] end_point(logic [255:0] data);
      if (data[208]) begin
        return data[143:96];
      end
      return data[191:144];
    endfunction

    function automatic bit fail(string path, int line_number, string text);
      error = $sformatf("%s line %0d: %s", path, line_number, text);
      return 0;
    endfunction

    // returns 0 with error set on an unreadable file or any line outside the format
    function automatic bit load(string path, string name);
      int handle;
      int line_number;
      string line;
      string words[$];
      int open_section;
      int pending_vertices;
      int curve;
      bit ended;
      bit was_allowed;
      bit in_was;

      handle = $fopen(path, "r");
      if (handle == 0) begin
        error = $sformatf("cannot open %s", path);
        return 0;
      end

      file_name.push_back(name);
      file_first_item.push_back(item_kind.size());
      open_section = -1;
      pending_vertices = 0;
      curve = -1;
      ended = 0;
      was_allowed = 0;
      in_was = 0;
      line_number = 0;

      while ($fgets(line, handle) > 0) begin
        line_number++;
        split(line, words);
        if (ended) begin
          $fclose(handle);
          return fail(path, line_number, "text after END");
        end
        if (words.size() == 0) begin
          $fclose(handle);
          return fail(path, line_number, "empty line");
        end

        if (pending_vertices > 0) begin
          int k;
          int n;
          logic [63:0] value;
          if (words.size() != 2 || words[0] != "V" || !is_hex(words[1], 16)) begin
            $fclose(handle);
            return fail(path, line_number, "expected a V line");
          end
          value = 64'(hex_value(words[1]));
          n = in_was ? curve_was_count[curve] : curve_count[curve];
          k = n + 1 - pending_vertices;
          if (value[63:48] != curve_tag[curve]) begin
            $fclose(handle);
            return fail(path, line_number, "vertex tag differs from the curve tag");
          end
          if (k == 0 && value[47:0] != curve_data[curve][47:0]) begin
            $fclose(handle);
            return fail(path, line_number, "vertex 0 is not P0");
          end
          if (k == n && value[47:0] != end_point(curve_data[curve])) begin
            $fclose(handle);
            return fail(path, line_number, "last vertex is not the last control point");
          end
          vertex.push_back(value);
          pending_vertices--;
          continue;
        end

        if (words[0] == "WAS") begin
          int count;
          if (!was_allowed || words.size() != 2 || !is_decimal(words[1])) begin
            $fclose(handle);
            return fail(path, line_number, "WAS line not right after the vertices of a curve");
          end
          count = words[1].atoi();
          if (count < 1 || count > 1024) begin
            $fclose(handle);
            return fail(path, line_number, "count outside 1 to 1024");
          end
          curve_was_count[curve] = count;
          curve_was_first_vertex[curve] = vertex.size();
          pending_vertices = count + 1;
          was_allowed = 0;
          in_was = 1;
          continue;
        end
        was_allowed = 0;
        in_was = 0;

        if (words[0][0] == "#") begin
          if (words.size() >= 3 && words[0] == "#" && words[1] == "section") begin
            string section;
            section = words[2];
            for (int i = 3; i < words.size(); i++) begin
              section = {section, " ", words[i]};
            end
            if (open_section >= 0) begin
              section_last_item[open_section] = item_kind.size() - 1;
            end
            open_section = section_name.size();
            section_name.push_back(section);
            section_file.push_back(file_name.size() - 1);
            section_first_item.push_back(item_kind.size());
            section_last_item.push_back(item_kind.size() - 1);
          end
          continue;
        end

        if (words[0] == "CFG") begin
          if (words.size() != 4 || !is_hex(words[1], 4) || !is_hex(words[2], 3)
              || !is_hex(words[3], 1)) begin
            $fclose(handle);
            return fail(path, line_number, "malformed CFG line");
          end
          item_kind.push_back(ITEM_CONFIG);
          item_index.push_back(config_tolerance.size());
          config_tolerance.push_back(32'(hex_value(words[1])));
          config_clamp.push_back(32'(hex_value(words[2])));
          config_enable.push_back(32'(hex_value(words[3])));
          continue;
        end

        if (words[0] == "CURVE") begin
          int count;
          if (words.size() != 4 || !is_hex(words[1], 4) || !is_hex(words[2], 64)
              || !is_decimal(words[3])) begin
            $fclose(handle);
            return fail(path, line_number, "malformed CURVE line");
          end
          count = words[3].atoi();
          if (count < 1 || count > 1024) begin
            $fclose(handle);
            return fail(path, line_number, "count outside 1 to 1024");
          end
          curve = curve_data.size();
          item_kind.push_back(ITEM_CURVE);
          item_index.push_back(curve);
          curve_tag.push_back(16'(hex_value(words[1])));
          curve_data.push_back(hex_value(words[2]));
          curve_count.push_back(count);
          curve_first_vertex.push_back(vertex.size());
          curve_item.push_back(item_kind.size() - 1);
          curve_was_count.push_back(0);
          curve_was_first_vertex.push_back(-1);
          pending_vertices = count + 1;
          was_allowed = 1;
          continue;
        end

        if (words.size() == 1 && words[0] == "END") begin
          ended = 1;
          continue;
        end

        $fclose(handle);
        return fail(path, line_number, "unknown line");
      end
      $fclose(handle);

      if (pending_vertices > 0) begin
        return fail(path, line_number, "file ends inside a curve");
      end
      if (!ended) begin
        return fail(path, line_number, "no END line");
      end
      if (open_section >= 0) begin
        section_last_item[open_section] = item_kind.size() - 1;
      end
      file_last_item.push_back(item_kind.size() - 1);
      return 1;
    endfunction

    function automatic int find_file(string name);
      foreach (file_name[i]) begin
        if (file_name[i] == name) begin
          return i;
        end
      end
      return -1;
    endfunction

    function automatic int find_section(int file, string name);
      foreach (section_name[i]) begin
        if (section_file[i] == file && section_name[i] == name) begin
          return i;
        end
      end
      return -1;
    endfunction

    function automatic int vertex_total(int first_item, int last_item);
      int total;
      total = 0;
      for (int i = first_item; i <= last_item; i++) begin
        if (item_kind[i] == ITEM_CURVE) begin
          total += curve_count[item_index[i]] + 1;
        end
      end
      return total;
    endfunction
  endclass

endpackage
