{"level": "scl_pipe",
  "cells": [
    {"name": "delay_0", "kind": "inv", "pins": {"A": "d:u_vfilt/carry_vector[4][11]", "Y": "new:delay_0"}},
    {"name": "delay_1", "kind": "inv", "pins": {"A": "new:delay_0", "Y": "new:delay_1"}},
    {"name": "delay_2", "kind": "inv", "pins": {"A": "new:delay_1", "Y": "new:delay_2"}},
    {"name": "delay_3", "kind": "inv", "pins": {"A": "new:delay_2", "Y": "new:delay_3"}},
    {"name": "delay_4", "kind": "inv", "pins": {"A": "new:delay_3", "Y": "new:delay_4"}},
    {"name": "delay_5", "kind": "inv", "pins": {"A": "new:delay_4", "Y": "new:delay_5"}}
  ],
  "reconnect": [{"pin": "d:u_vfilt/carry_vector[4][11]", "net": "new:delay_5"}]}
