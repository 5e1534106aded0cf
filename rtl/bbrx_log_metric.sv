// Log metric in eighths of an octave

module bbrx_log_metric (
  input  logic [31:0] value,
  output logic [7:0]  metric
);

  logic [4:0]  exponent;
  logic [18:0] shift16;
  logic [10:0] shift8;
  logic [6:0]  shift4;
  logic [4:0]  shift2;
  logic [3:0]  normalized;

  // Normalize the leading one to the top, keeping only the bits still needed
  assign exponent[4] = |value[31:16];
  assign shift16     = exponent[4] ? value[31:13] : {value[15:0], 3'b0};

  assign exponent[3] = |shift16[18:11];
  assign shift8      = exponent[3] ? shift16[18:8] : shift16[10:0];

  assign exponent[2] = |shift8[10:7];
  assign shift4      = exponent[2] ? shift8[10:4] : shift8[6:0];

  assign exponent[1] = |shift4[6:5];
  assign shift2      = exponent[1] ? shift4[6:2] : shift4[4:0];

  assign exponent[0] = shift2[4];
  assign normalized  = exponent[0] ? shift2[4:1] : shift2[3:0];

  // Take the three bits below the leading one
  assign metric = normalized[3] ? {exponent, normalized[2:0]} : 8'd0;

endmodule
