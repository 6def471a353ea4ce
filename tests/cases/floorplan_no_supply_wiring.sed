# The supply nets and their wiring are left out
/^SPECIALNETS/,/^END SPECIALNETS/d
