// Model test runner

module model_tests;

  test_hash u_hash ();
  test_roundtrip u_roundtrip ();
  test_refusal u_refusal ();
  test_malformed u_malformed ();
  test_fill u_fill ();
  test_worst u_worst ();
  test_preset u_preset ();

  initial
    if (!$test$plusargs("test=")) $fatal(1, "model_tests: give +test=NAME");

endmodule
