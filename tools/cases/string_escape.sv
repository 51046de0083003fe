module string_escape;

  byte carriage_return;

  initial begin
    carriage_return = "\r";
    $display("\"\\r\" reads as %02h", carriage_return);
    if (carriage_return != 8'h0d) begin
      $error("\"\\r\" is not a carriage return");
    end
    $finish;
  end

endmodule
