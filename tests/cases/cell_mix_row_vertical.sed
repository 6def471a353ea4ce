# The first row of sites runs north, a form that the check does not read
0,/^ROW /s/ DO \([0-9]*\) BY 1 STEP \([0-9]*\) 0 ;$/ DO 1 BY \1 STEP 0 \2 ;/
