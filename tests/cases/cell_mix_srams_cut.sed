# The SRAMs are cut out of the components, which still declare their full count
/^COMPONENTS/,/^END COMPONENTS/ {
  / fakeregfile_128x64 /d
}
