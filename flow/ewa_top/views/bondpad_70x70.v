module bondpad_70x70 (
  input pad
);
endmodule
