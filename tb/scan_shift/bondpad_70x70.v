// Bond pad

// The pad pin is an input here, so that the model never drives the port it sits on.
module bondpad_70x70 (
  input pad
);

endmodule
