{
  "level": "scl_pipe",
  "cells": [
    {"name": "scan_taken", "kind": "flop", "pins": {"D": "h_phase[0]", "CLK": "clock:clk", "SCD": "h_phase[1]"}}
  ]
}
