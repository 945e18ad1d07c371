# Met3 obstruction over the pin dec_keep[0] on the east edge
# expect: pins covered by obstruction on their own layer

replace_line {^    LAYER met3 ;$} "&\n      RECT 2643.5 1694.0 2644.48 1694.5 ;"
