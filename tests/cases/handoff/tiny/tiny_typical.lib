library (tiny_typical) {
  cell ("tiny") {
  }
}
