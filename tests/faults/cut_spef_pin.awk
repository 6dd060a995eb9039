# deliberate test bug: drops the resistor that joins the first load pin of
# a net to the rest of its network, so that the pin is cut off

/^\*D_NET/ {
  section = ""
  split("", loads)
}

/^\*(CONN|CAP|RES|END)/ {
  section = $1
}

section == "*CONN" && $1 == "*I" && $3 == "I" {
  loads[$2] = 1
}

section == "*RES" && !cut && ($2 in loads || $3 in loads) {
  cut = 1
  next
}

{
  print
}
