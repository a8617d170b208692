// Unit trace reader

package tdec_unit_trace;

  typedef logic [127:0] trace_line_t;

  // Parse one line of fixed-width hex
  task automatic parse_line(input string text, input int digits, output trace_line_t value, output bit good);
    int length;

    length = text.len();
    while (length > 0 && (text[length - 1] == 8'h0a || text[length - 1] == 8'h0d
                          || text[length - 1] == " ")) begin
      length--;
    end

    value = '0;
    good = (length == digits);
    for (int index = 0; index < length && good; index++) begin
      byte character;
      character = text[index];
      if (character >= "0" && character <= "9") begin
        value = (value << 4) | trace_line_t'(character - "0");
      end else if (character >= "a" && character <= "f") begin
        value = (value << 4) | trace_line_t'(character - "a" + 10);
      end else if (character >= "A" && character <= "F") begin
        value = (value << 4) | trace_line_t'(character - "A" + 10);
      end else begin
        good = 1'b0;
      end
    end
  endtask

endpackage
