{
  "level": "scl_pipe",
  "cells": [
    {"name": "second_driver", "kind": "inv", "pins": {"A": "h_phase[0]", "Y": "h_phase[1]"}}
  ]
}
