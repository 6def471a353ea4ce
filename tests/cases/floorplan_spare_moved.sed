# A spare cell of the grid is moved off the place that the placement gave it
/^    - spare_5_13_or2 /s/\(+ FIXED ( [0-9]*\)/\10/
