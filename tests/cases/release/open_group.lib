library (open_group) {
  cell (gate) {
    area : 1;
