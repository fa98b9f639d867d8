# deliberate test bug: the first AND2 of the lookup unit becomes an OR2, outside ECO 1's unit
/^module .vrc_bank_lookup/,/^endmodule/{
  /AND2x2_ASAP7_75t_L/{
    s//OR2x2_ASAP7_75t_L/
    :rest
    n
    b rest
  }
}
