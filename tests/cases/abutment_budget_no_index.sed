# Every table template of the slow model loses its first index
/lu_table_template(/,/}/ {
  /index_1(/d
}
