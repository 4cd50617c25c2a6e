# Leave the VSS pin out of the abstract
/^  PIN VSS$/,/^  END VSS$/d
