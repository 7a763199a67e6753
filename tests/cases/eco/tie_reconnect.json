{
  "level": "scl_pipe",
  "cells": [],
  "reconnect": [
    {"pin": "u_coef/g_narrow.u_macro/A_DLY", "net": "h_phase[0]"}
  ]
}
