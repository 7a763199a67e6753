s/assign go = (state == READY) & line_go;/assign go = (state == FOLD) \& line_go;/
