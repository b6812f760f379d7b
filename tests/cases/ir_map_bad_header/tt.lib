library (corner_stub) {
  nom_voltage : 0.70;
}
