{
  "expect": [
    {"cell": "_33642_", "master": "sg13g2_a21oi_2"},
    {"cell": "_33463_", "master": "sg13g2_inv_1"},
    {"cell": "_33665_", "master": "sg13g2_o21ai_1"}
  ],
  "cells": [
    {"name": "rb_clear_n", "kind": "and",
     "pins": {"A": "pin:_33665_/B1", "B": "pin:u_cdc.u_core_ready_sync.stage2_reg/Q", "X": "new:eco_rb_clear_n"}}
  ],
  "rewire": [
    {"pin": "_33642_/A1", "net": "pin:_33463_/Y"},
    {"pin": "_33665_/B1", "net": "new:eco_rb_clear_n"}
  ]
}
