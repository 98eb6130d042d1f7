// Fetch-op arithmetic and compare

module amo_fop_alu
  import stoat_pkg::*;
(
  input  logic [OPCODE_W-1:0] opcode,
  input  logic [63:0]         old_value,
  input  logic [63:0]         operand,
  output logic [63:0]         new_value,
  output logic                equal
);

  logic [63:0] sum;
  logic        below_unsigned;
  logic        below_signed;

  // Share one magnitude compare between the signed and unsigned forms
  assign sum            = old_value + operand;
  assign below_unsigned = old_value < operand;
  assign below_signed   = (old_value[63] != operand[63]) ? old_value[63] : below_unsigned;
  assign equal          = (old_value == operand);

  // Select the result
  // An opcode that is not a fetch-op writes the old value back unchanged.
  always_comb begin
    case (opcode_e'(opcode))
      OP_ADD:  new_value = sum;
      OP_AND:  new_value = old_value & operand;
      OP_OR:   new_value = old_value | operand;
      OP_XOR:  new_value = old_value ^ operand;
      OP_SMIN: new_value = below_signed ? old_value : operand;
      OP_SMAX: new_value = below_signed ? operand : old_value;
      OP_UMIN: new_value = below_unsigned ? old_value : operand;
      OP_UMAX: new_value = below_unsigned ? operand : old_value;
      OP_SWAP: new_value = operand;
      default: new_value = old_value;
    endcase
  end

endmodule
